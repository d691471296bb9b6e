==================
Release 1.0 (08)
==================

``signoff run signoff/ace.toml --release`` ran on a clean checkout of commit
b379d62, the release commit of 1.0, after ``make final views`` had rebuilt
the layout and the hand-off views from that checkout. The project's own
checks (``make checks``) ran beside it on the same layout. The rebuilt DEF is
byte for byte the one of run 07, since the flow runs on a fixed thread
count and no layout input changed after commit 91ff66e.

A release holds the run to the release bars, where nothing may be open, and
compares its main figures with ``runs/signoff.csv``, which run 07 wrote. It
refuses to write that record itself. The first attempt, ``make signoff
RECORD=1 RELEASE=1``, stopped there with a SIGNOFF ERROR before any check ran,
and the Makefile now says that the two are never given together.

Result
======

The verdict was SIGNOFF PASS at level ``ace``: 31 checks pass, and frozen,
levels and faults had nothing to judge. The sign-off command took 1,263 s,
and the whole run, with the build and the own checks beside it, 37 minutes. These lines are from its report::

   PASS  rebuilt      9 of 9 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1254 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns 0.31855, hold_slack_ns 0.045241, power_mw 79.828,
            die_area_um2 3.7198e+06, synth_cells 63942, bench_cycles_per_pixel 1776
   SIGNOFF PASS ace: 31 passed; not applicable: frozen, levels, faults

The record check held its main figures within 2% of run 07's, which
``runs/signoff.csv`` holds, and the rebuilt check held the LEF, the three
Liberty files, the SDC of each mode and the checksums of the GDS, the
netlists and the SPEF equal to the ones that ``make views`` had just built.

The own checks on the same layout::

   CHECK scan PASS chains 8 flops 7612 longest 1051
   CHECK xprop PASS unknown_samples 0 outputs 14
   CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
   CHECK clock PASS clk_insertion_ns 2.679 clk_skew_ns 0.564 fast_insertion_ns 1.210 fast_skew_ns 0.263
   CHECK gating PASS gated_pct 93.8 (7198 of 7674 flops)
   CHECK power PASS full_mw 84.20 idle_cells_pct 7.2 half_rate_pct 55.5
   CHECK utilization PASS utilization_pct 53.06

Not run or not checked
======================

- The kit's extra DRC rules, which sign-off leaves out at a release of over
  10,000 cells. They passed in run 07 on the same layout.
- The density rules, since the block has no metal fill.
- ``make check-faults`` was not run again on this layout. It ran on the same
  layout after run 07.
- A second whole ``make signoff`` on a clean checkout of the release commit,
  to show that the released design stays buildable with its figures, was
  not part of this run. It ran later as run 09 (Second sign-off of the
  release commit).
