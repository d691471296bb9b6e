=====================================
Release 1.4's layout, working build (41)
=====================================

The sources with the constraints of run 40 (commit 937675a) laid out in the
working build at eight threads (``make final``). The final DEF has SHA-256
``a57b348ebade484f...``, the same in a second worktree at that commit, which
also wrote the views (``make update-views``, commit baeec0a).

``signoff run --only crossings,structure,slack,clocks,electrical,sdc,constrained,exceptions``
passed every group (crossings 13 items, slack 84, clocks 44)::

    figures: period_ns=7.518 setup_slack_ns=0.5981 hold_slack_ns=0.09804 ... exceptions=19 ... multicycles=3

``scan_en`` in shift, from a timer session on the same layout and
parasitics with ``constraints/shift.sdc``:

.. list-table::
   :header-rows: 1

   * - path
     - slow
     - fast
   * - setup to a test enable, ``clk``
     - +15.72 ns (``u_gate_ring.u_cell/SCE``)
     - +18.07 ns
   * - setup to a test enable, ``hclk``
     - +16.50 ns (``u_regs.even_word[2]/SCE``)
     - +18.37 ns
   * - hold to a test enable
     - +0.55 ns (``u_regs.diag[8]/SCE``)
     - +0.20 ns (``u_regs.thresh[10]/SCE``)
   * - setup to ``scan_out``, two cycles
     - +38.85 ns (``scan_out[3]``)
     - +39.01 ns (``scan_out[7]``)
   * - hold to ``scan_out``
     - +0.55 ns (``scan_out[0]``)
     - +0.19 ns (``scan_out[0]``)

Every path into the first stages of the three ``ace_sync_bus`` groups takes
0.34 to 0.47 ns at slow (with ``-ignore_clock_latency``), far inside the
receiving periods that the filter needs (design review row 47).

The own checks (``make checks``) all pass, and each fails on its damaged
input (``make check-faults``, the new scan strobe fault among them:
"FAULT 1 of 1015 strobes of scan_out came in the cycle in which scan_en
changed").

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 36)
     - run 39
     - this layout
   * - setup at slow / hold at fast (sign-off)
     - +0.390 / +0.094 ns
     - +0.280 / +0.091 ns
     - +0.598 / +0.098 ns
   * - clock insertion / skew, slow, derates
     - 2.173 / 0.485 ns
     - 2.022 / 0.507 ns
     - 2.022 / 0.439 ns
   * - the same at typical / fast
     - 1.454 / 0.350, 1.033 / 0.278 ns
     -
     - 1.359 / 0.315, 0.985 / 0.256 ns
   * - standard-cell power at full load (total)
     - 62.2 mW (75.9 mW)
     - 60.3 mW (74.0 mW)
     - 61.0 mW (74.7 mW)
   * - idle / half rate
     - 4.7% / 52.8%
     - 5.1% / 52.7%
     - 5.6% / 53.0%
   * - flops gated, utilization, spare reach
     - 97.0%, 51.96%, 140.7 um
     - 96.4%, 52.02%, 139.5 um
     - 96.4%, 52.02%, 139.5 um
   * - placed cells, spares apart (``make cells``)
     - 65,007
     - not counted
     - 66,377, of them 13,884 added by the layout

The skew fell from run 39's 0.507 ns to 0.439 ns with the tree settings
unchanged, so release 1.3's target of 0.45 ns is met and its row left
``tb/pending``. The flow's bound on ``scan_en`` changed the placement and
repair around it, and we did not trace which part of that moved the clock
sinks. Setup rose by 0.32 ns and standard-cell power by 0.7 mW against run
39, and neither change was traced to its paths or cells.

Two CI steps failed on a clean clone of this state and were mended before the
record run: the placed-design flow check listed ``u_clk_reset.meta/D``,
which only the set_max_delay from ``rst_n`` bounds, as unconstrained
(bf40039), and the floorplan check required ``scan_en`` on the TAP's clock
gates (9661913).
