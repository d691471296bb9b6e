==========================================
Second sign-off of the release commit (09)
==========================================

``make signoff`` ran on a clean clone of the repository, checked out at
commit b379d62, the release commit of 1.0, in an empty build folder. The
target synthesized the RTL, laid the block out to GDS, built the hand-off
views, ran the sign-off command with every check, the kit's extra DRC rules
included, and then the project's own checks. It was given 8 threads for
synthesis, layout and sign-off, and wrote no record (``RECORD=1`` was not
given), so the record check compared the run with ``runs/signoff.csv``,
which run 07 wrote.

The run shows that the released design still builds from its committed
files alone, with the figures that the README gives.

Result
======

The verdict was SIGNOFF PASS at level ``ace``: 31 checks pass, and frozen,
levels and faults had nothing to judge. The pending list was empty. The
whole target took 116 minutes: under 3 minutes to the GDS and the views, 71 minutes of sign-off,
of which DRC took 4,280 s, and 42 minutes of own checks.

These lines are from the sign-off report::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  bench        17 of 17 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  slack        84 of 84 items passed, 358 s
   PASS  clocks       44 of 44 items passed, 588 s
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  lvs          13 of 13 items passed, 886 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 4280 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_pixel=1776 synth_cells=63942
            die_area_um2=3.7198e+06 power_mw=79.828 period_ns=7.518
            setup_slack_ns=0.31855 hold_slack_ns=0.045241
   SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

The record check held the run's main figures within 2% of run 07's. The
rebuilt check held the committed views (the LEF, the Liberty files at three
corners, the SDC of each mode and the checksums of the GDS, the netlists and
the SPEF) equal to the ones that this run built.

The own checks, which ``make signoff`` ran next on the same checkout::

   CHECK scan PASS chains 8 flops 7612 longest 1051
   CHECK xprop PASS unknown_samples 0 outputs 14
   CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
   CHECK clock PASS clk_insertion_ns 2.679 clk_skew_ns 0.564 fast_insertion_ns 1.210 fast_skew_ns 0.263
   CHECK gating PASS gated_pct 93.8 (7198 of 7674 flops)
   CHECK power PASS full_mw 84.20 idle_cells_pct 7.2 half_rate_pct 55.5
   CHECK utilization PASS utilization_pct 53.06
   7 passed, 0 failed

Against the README and run 07
=============================

- The final DEF is byte for byte the one of runs 07 and 08 (same MD5 sum).
- Of the 130 figures in the sign-off report, 129 equal run 07's exactly. The
  one that differs is the wall time of the RTL simulation, 9.8 s against
  13.3 s.
- Every own check line equals run 07's and run 08's, and with them the
  README's figures for scan, reset, MBIST, clock insertion and skew at slow
  and fast, gating, power and utilization.

Not run or not checked
======================

- The density rules, since the block has no metal fill.
- The own clock check at the typical corner, which the project gained after
  the release commit. It ran on the same layout after run 08, and the
  integration notes give its figures.
- ``make check-faults`` was not run on this checkout. It ran on the same
  layout after run 07.
