===================================
Release run of release 1.4.2 (49)
===================================

``make final views`` and then ``signoff run signoff/ace.toml --release -j 12``
on a clean clone of the release commit a0cef25. The final DEF is byte for
byte run 48's (SHA-256 ``5312935a0d0c6f7e...``), and the record check holds
every recorded figure of run 48::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  slack        84 of 84 items passed, 214 s
    PASS  drc          3 of 3 items passed, 831 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

At the release bars sign-off runs DRC without the kit's extra rules on a
design of over 10,000 cells ("the kit's extra rules were not run"), which
run 48 included. The command ran alone, so the own checks were not
repeated here; they ran on the same final DEF in run 48. The layout, views
and sign-off took about 25 minutes.

The commit after a0cef25 changes the tools notes only, not the layout or
the constraints.
