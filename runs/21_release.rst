===============================
Release run of release 1.1 (21)
===============================

``make signoff RELEASE=1`` on a clean checkout of commit b9c3bf2, in an empty
build folder, at eight threads. The checkout holds the testbench with the
exact record timing checks of run 20, and no row of ``tb/pending`` under
sign-off's checks. The whole run took 58 minutes: 2 for the layout, 20 for
the views and the sign-off command, and 36 for the own checks.

Verdict::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  bench        17 of 17 items passed, 86 s
    PASS  slack        84 of 84 items passed, 338 s
    PASS  power        5 of 5 items passed, 469 s
    PASS  lvs          13 of 13 items passed, 805 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

The lines above are a selection; all 31 checks passed. Setup +0.217 ns at
slow (``g_lane[0].u_lane.pivot_diag[21]`` to ``u_rot.multiplier_2.b[21]``),
hold +0.049 ns at fast, static IR drop 0.568% on VDD and 0.517% on VSS,
DRC 0 with the kit's deck (its extra rules and the density rules not run, as
sign-off notes for a release of over 10,000 cells), and mutants 26 of 30
over all modules and 16 of 20 in control logic with the same eight
survivors as run 20. The record check held every figure within its margin
of ``runs/signoff.csv`` (run 18), and the rebuilt check held the nine
committed views equal to the rebuilt ones.

The own checks ran after it on the same layout, and all seven passed::

    CHECK scan PASS chains 8 flops 7458 longest 1029
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
    CHECK clock PASS clk_insertion_ns 2.737 clk_skew_ns 0.561 typ_insertion_ns 1.744 typ_skew_ns 0.369 fast_insertion_ns 1.177 fast_skew_ns 0.247
    CHECK gating PASS gated_pct 97.0 (7295 of 7520 flops)
    CHECK power PASS full_mw 71.00 idle_cells_pct 4.8 half_rate_pct 52.3
    CHECK utilization PASS utilization_pct 51.15
    7 passed, 0 failed

``make signoff`` ended with status 0.

Same layout as run 18
---------------------

Run 18 did not keep a checksum of its final DEF. A clean checkout of its
commit 54b594d was laid out again (``make final``) beside this run, and both
final DEFs, and the layout of the session's working build, have the same
SHA-256::

    9a5fbcf6aed9fcc6ee396aa42abf16224263574295d6d6d5e448b05d9d71b2a7  final/ace_top.def
    871dc394efadf2e0e0d2f89f184321baac0ceccc7ce9dd9ccbf120f10b59f184  synth/ace_top.v (release run)

Every figure of this run equals run 17's and run 18's. The GDS differs
between builds only by its time stamps.
