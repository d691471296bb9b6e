==============================
Trial metal-only ECO, 1.3 (35)
==============================

A metal-only change on the release 1.3 layout in the working build, to show
that the ECO stage, the spares and the ECO's own sign-off configuration still
work on the full-mask revision. Run 24's trial patch names nets of release
1.2's synthesis, which release 1.3 no longer has, so the trial has a patch of
its own (``eco/trial-1.3/netlist.eco``). It is not released.

The change leaves the function as it is. Bit 12 of the threshold register,
``u_regs.thresh[12]`` on ``hclk``, is driven again through
``spare_c27_inv0`` and ``spare_c27_inv1``, and all three of its loads move
to the second inverter's output:

.. list-table::
   :header-rows: 1

   * - pin
     - role
     - distance from the register (um)
   * - ``_069624_/A2``
     - read-data gate (a22oi) for the register's AHB read
     - 33
   * - ``u_regs.snapshot[52]/D``
     - configuration snapshot bit, which crosses to ``clk``
     - 28
   * - ``u_regs.snapshot[26]/SCD``
     - scan input of the next flop of the chain
     - 17
   * - ``spare_c27_inv0``, ``spare_c27_inv1``
     - spare inverter pair, both free in release 1.3
     - 16

Distances are between lower-left corners in release 1.3's final DEF. We
chose the register for its slack. A timing query on release 1.3's final
database with its extracted parasitics gives +9.73 ns of setup at slow on the
read-data pin and +18.99 ns into the snapshot, and a hold slack of at least
+0.52 ns at slow and +0.18 ns at fast on every pin of the net. The fast
figure uses the same parasitics as the slow one, so it is an estimate. Cluster
27 is neither the cluster that the spare check's fault drops (cluster 0) nor
the one it takes a pin off (cluster 40).

ECO stage
---------

``make -n eco ECO=trial-1.3`` lists every stage of the base layout, from
synthesis to finish. The content hashes of ``build/hash`` are always remade,
so a dry run cannot see that they keep their content, and it takes every
stage after them as due. We compared the hashes of synthesis, floorplan,
place, clock tree and route with their inputs (all equal), and the same dry
run with those five hash files held (``-o``) plans the ECO alone. The real
runs were made with ``-o build/flow/final/ace_top.gds``, which keeps make from
remaking the base layout whatever the hashes say::

    make eco ECO=trial-1.3 PNR_THREADS=3 -o build/flow/final/ace_top.gds
    make eco-views ECO=trial-1.3 PNR_THREADS=3 -o build/flow/final/ace_top.gds

``make eco`` took 27 s, finish and GDS merge included. The patch took the
two inverter inputs off ``spare_c27_low0``, joined their open outputs to two
new nets and moved three load pins::

    eco: 4 nets to route: eco_trial_inverted eco_trial_restored spare_c27_low0 {u_regs.thresh\[12\]}
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The router's violation report is empty, and the stage's own check found no
cell added, removed, moved or changed. The scan chains trace to 1,028 and
1,029 flops and 260 for chain 7, release 1.3's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - trial 1.3 (run 35)
   * - wire length
     - 4,536,338 um
     - 4,536,344 um
   * - vias
     - 521,822
     - 521,829

The release figures are the last totals of the base layout's detailed route
log, and the trial's those of the ECO log. ``make eco-views`` took 45 s and
wrote the views at three corners and four modes and the spare table
(``1840 spares in 80 clusters, 2 used by the patch``). The table's use
column for the two used spares::

    spare_c27_inv0,sg13g2_inv_2,inverter,spare_c27,1098.240,120.960,1099.200,122.850,u_regs,eco trial-1.3 A=u_regs.thresh[12] Y=eco_trial_inverted
    spare_c27_inv1,sg13g2_inv_2,inverter,spare_c27,1098.240,124.740,1099.200,126.630,u_regs,eco trial-1.3 A=eco_trial_inverted Y=eco_trial_restored

Every other spare reads ``free``.

Spare check
-----------

``make check-spares`` on the ECO's netlist and DEF with the patch
(``CHECK_ECO=eco/trial-1.3/netlist.eco``, 13 s)::

    CHECK spares PASS clusters 80 spares 1840 worst 140.7 um used 2 free_clusters 79 free_worst 209.9 um

The report lists the four pins of the two used spares on the nets that the
patch gives them. The worst logic cell is 140.7 um from a full cluster,
under the 150 um reach. With cluster 27 used, the worst cell is 209.9 um from
a cluster with every spare free, a figure that has no limit.

``make check-spares-fault`` with the same inputs (43 s) made the check fail
on each of its three damaged copies::

    FAULT logic cell u_ring.g_bank[0].u_sram.u_macro_tie_1_south_0 is 264.8 um from the nearest full cluster spare_c03, over 150 um
    FAULT DEF: spare input spare_c40_nand0/B is on no net
    FAULT netlist: spare input spare_c40_nand0/B is on no net
    FAULT DEF: used spare pin spare_c27_inv0/A is on eco_trial_inverted, not on u_regs.thresh[12] as the patch says
    FAULT netlist: used spare pin spare_c27_inv0/A is on eco_trial_inverted, not on u_regs.thresh[12] as the patch says

The last two come from the stray-pin copy, in which ``spare_c27_inv0/A``
was moved to the net of its own output.

Partial sign-off
----------------

The configuration ``eco/trial-1.3/signoff.toml`` (``ace_eco_trial_1.3``)
holds the specification's limits and release 1.3's modes, macros, scan,
structure and crossing entries. Its ``[frozen]`` table starts from release
1.3's final DEF and keeps the logic, base layers, placement, pins, pin order
and outline, and the layers ``TopVia1`` to ``TopMetal2``.
``signoff validate`` read it without a fault. ``signoff run
eco/trial-1.3/signoff.toml --only frozen,structure,slack,electrical -j 3``
took 5.6 minutes::

    PASS  structure    7 of 7 items passed, 25 s
    PASS  frozen       10 of 10 items passed, 92 s
    PASS  electrical   37 of 37 items passed, 331 s
    PASS  slack        84 of 84 items passed, 332 s
    figures: period_ns=7.518 setup_slack_ns=0.39033 hold_slack_ns=0.093565
    SIGNOFF PARTIAL ace_eco_trial_1.3 (not signed off): 4 passed; not run: lock, design, bench, ...

Frozen gives 0 cells added, removed, resized and moved and 4 nets rerouted,
and its logic item reads 0 changes with the inverter pair. Setup is +0.390 ns
at slow and hold +0.094 ns at fast in every mode. Equivalence ran on its own
with ``--only equiv -j 3`` (43 s)::

    PASS  equiv        6 of 6 items passed, 40 s

with all 7,529 registers' next states and 70 outputs proved equal to the
synthesized netlist, compared with ``scan_en`` at 0.

Picture
-------

``taskset -c 0-2 make eco-picture ECO=trial-1.3`` (with the same ``-o`` for
the base layout and for the ECO's GDS, 7 s) wrote
``eco/trial-1.3/layout.png`` with ``highlighted 3 nets and 2 spares``. The
recipe starts the drawing with four threads, so it was held to three cores.

Not run
-------

- The whole sign-off of the trial was not run, nor its first run with
  ``--record``, so ``runs/signoff.csv`` has no row of ``ace_eco_trial_1.3``
  and a whole run without ``--record`` would fail the record check, as run 24
  did.
- Of the sign-off checks, only structure, frozen, electrical, slack and
  equiv ran. The function group, crossings, routing, antennas, power, IR
  drop, DRC, LVS, clocks, the rebuilt views and the goals did not.
- The project's other own checks (``make eco-checks``) and their faults did
  not run on the trial, only the spare check.
- ``runs/signoff.csv`` held no figures of release 1.3's own layout when
  this ran, so the trial's slack is not compared with the base layout's.
