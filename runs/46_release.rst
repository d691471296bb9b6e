===================================
Release run of release 1.4.1 (46)
===================================

``make final views`` and then ``signoff run signoff/ace.toml --release -j 8``
on a clean clone of the release commit 24a75bb. The final DEF is byte for
byte run 45's (SHA-256 ``bbbaf8bda6e3295b...``), and the record check holds
every recorded figure of run 45::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  slack        84 of 84 items passed, 477 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

At the release bars sign-off runs DRC without the kit's extra rules on a
design of over 10,000 cells ("the kit's extra rules were not run"), which
run 45 included. The command ran alone, so the own checks were not
repeated here; they ran on the same final DEF in run 45. The layout, views
and sign-off took 27 minutes.

The commits after 24a75bb change the group check's result folder, the
make include's fault runs that read it, documents and records, not the
layout or the constraints.
