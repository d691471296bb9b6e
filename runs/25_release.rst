===============================
Release run of release 1.2 (25)
===============================

``make signoff RELEASE=1`` on a clean checkout of commit 181eec0, in an
empty build folder, at eight threads. The whole run took 57 minutes: 2 for
the layout, 18 for the views and the sign-off command, and 37 for the own
checks. The final DEF has run 23's SHA-256
(``092415a1860dade2a5e10fecfb80499af9a4239ba4a0a0f9e87118acd02acf46``).

Verdict::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  bench        17 of 17 items passed, 131 s
    PASS  slack        84 of 84 items passed, 293 s
    PASS  power        5 of 5 items passed, 536 s
    PASS  drc          3 of 3 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  lvs          13 of 13 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

The lines above are a selection; all 31 checks passed at the release bars.
The record check held every figure within its margin of run 23's record,
and the rebuilt check held the ten committed views, the spare table among
them, equal to the rebuilt ones. DRC found 0 violations; as sign-off notes
for a release of over 10,000 cells, the kit's extra rules were not run here
(run 23 ran them, with 0 violations) and density was not checked. Mutants:
26 of 30 and 16 of 20, with the same eight survivors.

The own checks ran after it on the same layout, and all eight passed, the
spare check among them::

    CHECK scan PASS chains 8 flops 7458 longest 1029
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
    CHECK clock PASS clk_insertion_ns 2.546 clk_skew_ns 0.587 typ_insertion_ns 1.647 typ_skew_ns 0.382 fast_insertion_ns 1.126 fast_skew_ns 0.249
    CHECK gating PASS gated_pct 97.0 (7295 of 7520 flops)
    CHECK power PASS full_mw 72.00 idle_cells_pct 5.0 half_rate_pct 52.4
    CHECK utilization PASS utilization_pct 51.91
    CHECK spares PASS clusters 80 spares 1840 worst 141.6 um
    8 passed, 0 failed

``make signoff`` ended with status 0. Every figure equals run 23's. Against
release 1.1's figures, which release 1.2 must hold: setup +0.275 ns (bar
+0.15), hold +0.074 ns (bar +0.045), clock insertion 2.546 ns and skew
0.587 ns with derates (bars 3.0 and 0.6), 58.3 mW of standard cells at full
load (bar 63.5), idle 5.0% (bar 15%), half rate 52.4% (bar 60%), 97.0% of
flops gated (bar 90%), IR drop within its limit and utilization 51.91% (bar
53.5%).
