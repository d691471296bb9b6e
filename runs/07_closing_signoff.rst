=====================================
Closing sign-off of the block (07)
=====================================

``make signoff RECORD=1`` ran on a clean checkout of commit 91ff66e: the
layout to GDS, the sign-off command with every check in all four modes at
the slow and fast corners, then the project's own checks. The command wrote
``runs/signoff.csv`` from this run.

Changes since run 05:

- The specification's limits hold the outline as a goal on
  ``die_area_um2`` and the ten supply taps as ``power.sources``, so the
  sign-off configuration no longer lists the taps.
- Decap cells go in before detailed routing (run 06), 1.50 nF in all.
- The SRAM simulation models plant stuck cells and bridges in the MBIST
  run, which must find exactly the faulty SRAMs. This catches the collar
  mutant that survived run 05.
- The bench compares line and pixel timing with the schedule model, runs
  half rate on the workload's case at 3,552 cycles a pixel, and covers the
  second review's case 4 in the fabric reset run.
- The own clock check measures the fast corner as well as the slow one.

Result
======

The verdict was SIGNOFF PASS at level ``ace``: 29 checks pass, and frozen,
rebuilt, levels, faults and record had nothing to judge (the configuration
freezes nothing and lists no committed view, no hardened block and no
planted fault, and the record check wrote 16 figures). The pending list was
empty. DRC took 4,536 s of the run, and the whole target 113 minutes with the
own checks.

These lines are from the sign-off report::

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   37 of 37 items passed
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4536 s
           note: density was not checked
   PASS  goals        2 of 2 items passed
   figures: setup_slack_ns 0.31855, hold_slack_ns 0.045241,
            clock_latency_ns 2.479, clock_skew_ns 0.269, port_skew_ns 0.147,
            clock_slew_ps 55.4, ir_drop_pct 0.640, power_mw 79.828,
            placed_cells 73878, logic_cells 59733, die_area_um2 3.7198e+06,
            drc_violations 0, router_violations 0
   SIGNOFF PASS ace: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The mutants check caught 26 of 30 over all modules (bar 26) and 16 of 20 in
control logic (bar 14). The four survivors over all modules are listed with
their reasons in the specification's Status section.

The project's own checks, which ``make signoff`` ran next on the same
checkout::

   CHECK scan PASS chains 8 flops 7612 longest 1051
   CHECK xprop PASS unknown_samples 0 outputs 14
   CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
   CHECK clock PASS clk_insertion_ns 2.679 clk_skew_ns 0.564 fast_insertion_ns 1.210 fast_skew_ns 0.263
   CHECK gating PASS gated_pct 93.8 (7198 of 7674 flops)
   CHECK power PASS full_mw 84.20 idle_cells_pct 7.2 half_rate_pct 55.5
   CHECK utilization PASS utilization_pct 53.06

Power at the typical corner (``make check-power``), with the activity of
each bench run over its own window:

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
   * - workload
     - 84.20
     - 13.70
     - 70.50
   * - half rate, one pixel in 3,552 cycles
     - 46.70
     - 2.54
     - 44.16
   * - idle
     - 5.08
     - 0.002
     - 5.08

Half rate rose from 48.0% (run 05) to 55.5% of full load, because the run
now has the workload's window of 64 and guard of 8 at one pixel in 3,552
cycles, where it had a window of 4 at one pixel in 4,096.

``make check-faults`` then ran on the same layout and showed each own check
failing on its damaged input. The damaged inputs were a cut
scan chain, register resets dropped, a planted SRAM fault taken for a clean
run, a slow wire to an SRAM clock pin at both corners, plain AND gates for
the clock gates, the workload's activity for idle, and half the rows.

Margins
=======

Each margin is the distance from the figure to its limit. Setup and hold are
sign-off's worst slack over the four modes. Insertion and skew are the own
clock check's, over every flop and SRAM clock pin of ``clk`` with the 5%
derates. Static IR drop is sign-off's, at the workload's power with the
typical cells, so it has one figure.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - setup slack
     - 0 ns
     - +0.319 ns
     - +2.516 ns
   * - hold slack
     - 0 ns
     - +0.204 ns
     - +0.045 ns
   * - clock insertion, ``clk``
     - 3.0 ns
     - 2.679 ns (0.321 ns margin)
     - 1.210 ns (1.790 ns margin)
   * - clock skew, ``clk``
     - 0.6 ns
     - 0.564 ns (0.036 ns margin)
     - 0.263 ns (0.337 ns margin)
   * - static IR drop, VDD and VSS
     - 1.6% at full load
     - 0.64% on VDD (7.68 mV), 0.58% on VSS (6.95 mV)
     -

Two margins are under 50 ps:

- Hold at fast, 45 ps, from ``u_ring.request_word[2]`` to the address of
  ring bank 1's SRAM, where the SRAM's hold time at fast sets it. The flow
  repairs hold towards a margin of 0.1 ns on its own estimate at fast, and
  sign-off's 45 ps lies 55 ps below that. We take the difference to come from
  sign-off's minimum RC (the capacitance times 0.88) and its 5% derate on
  the early clock path, and did not separate the two.
- Skew with derates at slow, 36 ps. Without derates the skew is 0.325 ns,
  within the tree builder's bound of 0.25 ns plus routing. The 5% derates
  on about 2.2 to 2.7 ns of clock path add 0.24 ns, since the check takes
  the early arrival at the nearest sink and the late arrival at the
  farthest.

Clock figures
=============

Sign-off's clocks check, at the registers: mean latency of ``clk`` 2.479 ns
at slow and 1.068 ns at fast, register skew 0.269 ns, port skew 0.147 ns
(at most 0.5), clock slew 55 ps (at most 150).

The own clock check, with the 5% derates, over every flop and SRAM clock
pin (7,369 sinks of ``clk`` and 30 SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - min (ns)
     - max (ns)
     - skew (ns)
     - skew without derates (ns)
   * - ``clk``, slow
     - 2.115
     - 2.679
     - 0.564
     - 0.325
   * - ``clk``, fast
     - 0.947
     - 1.210
     - 0.263
     - 0.156
   * - ``hclk``, slow
     - 0.776
     - 0.919
     - 0.142
     - 0.057
   * - ``hclk``, fast
     - 0.373
     - 0.461
     - 0.088
     - 0.046
   * - ``tck``, slow
     - 1.025
     - 1.239
     - 0.215
     - 0.102
   * - ``tck``, fast
     - 0.461
     - 0.549
     - 0.088
     - 0.038

Worst paths
===========

The worst setup path at slow is the same in the functional, capture and
BIST modes. It runs from lane 2's pivot valid flag through the lanes' pivot
merge to an operand register of the rotation unit's second multiplier. Two
single-drive gates that drive about 100 fF of wire across the middle column
(``sg13g2_a22oi_1``, 1.14 ns, and ``sg13g2_nand2_1``, 1.39 ns) take 2.5 ns of
its 6.4 ns. In shift mode the worst setup path is the asynchronous TAP reset.
At fast every mode's worst hold path is the ring's request word into the
address of bank 1's SRAM.

.. include:: 07_worst_paths.rst

Not run or not checked
======================

- The DRC ran without the kit's density rules, since the block has no metal
  fill, as in run 05.
- The rtl check compares 455 of 26,179 points, inside the lane multipliers,
  by 20,000 random cycles rather than by proof.
- The power check's activity comes from a simulation without cell delays,
  so glitch power is left out.
