=================================
Release run of release 1.4 (43)
=================================

``signoff run signoff/ace.toml --release -j 8`` on a clean clone of commit
fe7278d, after ``make final views`` there at eight threads. The final DEF is
byte for byte run 42's (SHA-256 ``a57b348ebade484f...``), and the record
check holds every recorded figure of run 42::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

At the release bars sign-off runs DRC without the kit's extra rules on a
design of over 10,000 cells ("the kit's extra rules were not run"), which
run 42 included. It also notes that the two multicycle paths of
``constraints/shift.sdc`` rest on the project's own assertion, which the scan
shift check makes at every strobe.

The command ran alone, not through ``make signoff RELEASE=1``, so the own
checks were not repeated on this build. They passed on the same final DEF
in run 42, and ``make check-faults`` on it in run 41. The run took 37
minutes after a layout of about five.
