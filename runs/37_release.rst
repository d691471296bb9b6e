===============================
Release run of release 1.3 (37)
===============================

``make signoff RELEASE=1`` on a clean checkout of the release commit
f6c41e0, in an empty build folder. The run took 61 minutes and exited 0. The
final DEF is byte for byte run 36's (SHA-256 ``b1539c54abf1e8db...``)::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  bench        17 of 17 items passed, 252 s
    PASS  slack        84 of 84 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  lvs          13 of 13 items passed, 921 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  ir           2 of 2 items passed, 998 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

All 31 checks passed at the release bars, the record check against run 36's
figures among them. At the release bars the sign-off command leaves the
kit's extra DRC rules out for a design of over 10,000 cells, which its note
says; run 36 ran them on the same layout with 0 violations. The eight own
checks passed after it with run 36's figures, to the last digit.
