=========================================
Whole sign-off from a clean checkout (05)
=========================================

``make signoff RECORD=1`` ran on a clean checkout of commit b754513: the
layout to GDS, the sign-off command with every check in all four modes at
the slow and fast corners, then the project's own checks. The layout is
byte for byte the one of run 04, since the flow runs on a fixed thread
count. The command wrote ``runs/signoff.csv`` from this run.

Result
======

The verdict was SIGNOFF OPEN: 28 checks pass, mutants is the only open check and stands in the pending list, and frozen, rebuilt, levels, faults and record had nothing to judge (the record check wrote 16 figures). DRC took 6,864 s of the run.

These lines are from the sign-off report::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed, 6864 s
   figures: setup_slack_ns 0.318545, hold_slack_ns 0.045241,
            clock_latency_ns 2.479, clock_skew_ns 0.269, port_skew_ns 0.147,
            ir_drop_pct 0.634, power_mw 79.795, placed_cells 73878,
            logic_cells 59733, drc_violations 0, router_violations 0
   SIGNOFF OPEN ace (not signed off): 28 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, faults, record

The project's own checks, which ``make signoff`` ran next on the same
checkout (the whole target took 139 minutes, 114 of them in DRC)::

   CHECK scan PASS chains 8 flops 7612 longest 1051
   CHECK xprop PASS unknown_samples 0 outputs 14
   CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
   CHECK clock PASS clk_insertion_ns 2.679 clk_skew_ns 0.564
   CHECK gating PASS gated_pct 93.8 (7198 of 7674 flops)
   CHECK power PASS full_mw 84.20 idle_cells_pct 7.2 half_rate_pct 48.0
   CHECK utilization PASS utilization_pct 53.06

``make check-faults`` then showed each of them failing on its damaged input
(a cut chain, register resets dropped, a planted SRAM fault taken for a clean
run, a slow wire to an SRAM clock pin, plain AND gates for the clock gates,
the workload's activity for idle, and half the rows).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 05
   * - setup slack, slow (ns)
     - +0.286
     - +0.319
   * - hold slack, fast (ns)
     - +0.066
     - +0.045
   * - clock skew at the registers, sign-off (ns)
     - 1.51
     - 0.269
   * - clock latency at the registers, sign-off mean (ns)
     - 2.55
     - 2.479
   * - static IR drop at full load
     - 0.63%
     - 0.63%
   * - power, sign-off workload (mW)
     - 81.4
     - 79.8
   * - placed cells
     - 75,906
     - 73,878
   * - open sign-off items
     - clocks, electrical, structure, mutants, record
     - mutants

Not closed
==========

- Mutants stay at 25 of 30 over all modules against a bar of 26. The five
  survivors change nothing at the ports, and the analysis that would set
  them aside does not finish on this design. A better test was looked for
  for each and found none that the interface supports.
- The placed cell count stays far above the planned 31,000.
