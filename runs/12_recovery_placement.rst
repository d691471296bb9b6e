============================================
Recovery of repair buffers at placement (12)
============================================

Release 1.0 places 73,878 cells, and the order for release 1.1 asks for at
most 62,000 on the same outline, pins and taps. Its breakdown counts 7,759
setup repair buffers and 778 remapped gates, and its placement log shows the
placer keeping its own repair passes (``GPL-0107``, 45,044 um2 in the first
pass). We looked at where those cells sit and what they repair, took the
placer's passes out, moved the score unit to its planned place and sized the
worst path, judging each idea at placement and the decisive ones on the
routed layout with ``signoff run --only slack,electrical``. The multipliers'
RTL and the tie cells are being changed separately and are the same here as in
release 1.0.

Every run used eight threads for the flow, on commit b379d62 plus the
commits named below. Figures at placement are those of ``make placed``
(ideal clocks, slow corner, placement estimates). Placed cells are counted by
``scripts/cell_breakdown.py``, which leaves out fill, decap, well taps and
macros as sign-off's ``placed_cells`` does.

What the setup repair buffers of release 1.0 repair
=====================================================

``make repair-buffers`` (``scripts/repair_buffers.tcl`` and
``scripts/repair_table.py``) reads a final DEF and its SDC at the slow corner
with placement estimates. It groups every buffer and inverter that repair
added (``rebuffer``, ``split``, ``wire``, ``fanout``, ``load_slew`` and
``max_cap``) into trees, each below the first net that no such cell drives.
It then takes every tree out in one copy, with its loads joined to that net,
and asks what the net breaks: fanout above Liberty's limit of 8, slew or
capacitance above the limit less the flow's 20% margins, or negative setup
slack at its source. The first of these that holds names the tree. It also
gives the fewest buffers that fanout 8 alone needs for the tree's loads.
Units are assigned as in the cell breakdown. The table below is from run 09's
final DEF, the release layout::

   make repair-buffers REPAIR_DEF=.../second/flow/final/ace_top.def \
       REPAIR_SDC=.../second/flow/final/ace_top.sdc
   trees 2367, setup repair buffers 7754, other repair buffers 1359, remapped gates 778

.. list-table::
   :header-rows: 1

   * - what the tree repairs
     - trees
     - setup repair buffers
     - limit repair buffers
     - fewest buffers for fanout
   * - fanout
     - 1,176
     - 6,341
     - 902
     - 5,204
   * - slew or capacitance
     - 321
     - 749
     - 150
     - 0
   * - slack only
     - 265
     - 265
     - 47
     - 0
   * - nothing
     - 605
     - 399
     - 260
     - 0

.. list-table::
   :header-rows: 1

   * - driver unit to load unit
     - trees
     - setup repair buffers
     - median span (um)
     - of them for fanout
   * - rot to rot
     - 539
     - 1,348
     - 225
     - 1,121
   * - port scan_en to several units
     - 1
     - 1,202
     - 3,716
     - 1,202
   * - ring to ring
     - 189
     - 808
     - 634
     - 315
   * - lanes 0 to 3, each within its lane
     - 1,023
     - 2,501
     - 214 to 271
     - 2,173
   * - score to score
     - 104
     - 455
     - 135
     - 418
   * - seq to seq
     - 89
     - 278
     - 179
     - 256
   * - 57 other pairs
     - 422
     - 1,162
     - 162 to 3,028
     - 856

By span, 2,312 of the setup repair buffers sit on nets of 1 mm and more
(1,202 of them on ``scan_en``) and 1,417 on nets under 200 um. The remapped
gates are local (median span 7 to 75 um), all with at least 0.445 ns of slack,
and they replace as many gates as they add.

So the ``rebuffer`` cells of release 1.0 are mostly fanout trees. The
fanout trees hold 7,243 repair buffers of both kinds, of which 5,204 is the
least that fanout 8 asks for, and 399 setup repair buffers sit in trees that
ask for nothing. The name only tells which step built a tree, which is why the
order's derivation, with under 3,000 setup repair buffers beside 1,359 for the
limits, does not hold.

Trials at placement
===================

.. list-table::
   :header-rows: 1

   * - trial
     - placed cells
     - setup repair buffers
     - limit repair buffers
     - WNS (ns)
     - TNS (ns)
     - overflow (corridor)
   * - A: release 1.0 settings
     - 70,960
     - 8,067
     - 1,370
     - -0.222
     - -0.747
     - 12 (0)
   * - B: placer keeps no repair pass
     - 70,185
     - 3,035
     - 5,198
     - +0.823
     - 0
     - 37 (12)
   * - C: B and the score unit fenced
     - 70,290
     - 3,063
     - 5,249
     - +0.282
     - 0
     - 31 (3)
   * - D: C without timing-driven placement
     - 71,303
     - not split
     - not split
     - +0.238
     - 0
     - 418 (16)
   * - E: C at density 0.70
     - 70,805
     - 1,613
     - 7,031
     - +0.354
     - 0
     - 948 (0)
   * - F: C and the multiplier operands fenced
     - 70,669
     - 3,277
     - 5,433
     - +0.568
     - 0
     - 1,565 (0)
   * - G: A and the score unit fenced
     - 71,177
     - 8,249
     - 1,457
     - -0.073
     - -0.187
     - 64 (15)
   * - H: C with synthesis' buffers removed at the floorplan
     - 70,322
     - 2,284
     - 6,030
     - +0.665
     - 0
     - 1,669 (1)

``help global_placement`` says that ``-keep_resize_below_overflow`` keeps the
repair passes at overflow 0.3 and 0.18 at or below its value, and that 0
leaves the netlist alone. Trial B (``GPL_KEEP_OVERFLOW = 0``, commit b5a817b)
confirms it: ``GPL-1013 Total timing-driven delta area: 0.00``, and every
timing-driven iteration is virtual. The limits' repair after placement then
finds 2,507 fanout violations instead of 992 and inserts 7,054 buffers
instead of 1,370, so the buffers move from one class to the other and only
775 placed cells are saved. Placement slack rises by 1.0 ns, because the pass
at overflow 0.3 had buffered a placement that was still half spread.

Trial C fences the score unit's registers (``u_score.*``, 831 flops) in a
box of the FIFO's width and 300 um height under the FIFO (``flow/macros.tcl``,
commit da4ca88). Their logic follows: the score unit's cells now lie at x 907
to 1,390 um and y 1,058 to 1,357 um (10th to 90th percentile), where release
1.0 had them at x 284 to 755 um and y 83 to 284 um. The worst placed path is
now inside the score unit (30 stages, +0.282 ns). ``make check-floorplan``
holds the place: 100% of the score unit's registers stand under the FIFO and
above the rotation unit's median register row. ``make check-floorplan-fault``
moves them to the south-west corner, where the check fails with 0%.

D, E, F and H were taken back. Without timing-driven placement the
synthesized buffers stay but congestion rises to 418 tracks. At density 0.70
the limits' repair adds 1,800 more buffers and congestion rises to 948.
Fencing the multiplier operand registers beside lanes 1 and 2 pushed lane 2
below its band and lane 3 into the middle column (1,565 tracks).

Trial H looked at the stock flow's setup repair at the floorplan, which runs
before any cell is placed, on the library's wire load model (``EST-0027``),
and reads a WNS of -12.7 ns. It removes 2,073 of synthesis' buffers and
inserts 1,799 cells, 1,673 of them inverters, and 1,184 of these are still in
the final layout of C among its 3,604 ``rebuffer`` cells. With
``REMOVE_ABC_BUFFERS = 1`` the flow removes all 4,207 buffers there instead:
the limits' repair after placement then inserts 8,180 buffers, and the global
route overflows by 1,669 tracks, so the placed count does not drop.

Worst path
==========

The routed layout of trial B failed setup by 0.106 ns on the path that was
worst in release 1.0, from lane 2's ``valid_4`` through the lanes' pivot
merge to ``u_rot.multiplier_2.a[21]``. 3.8 ns of its 6.8 ns are in three
single-drive gates::

   1  118.87  1.5487  1.2718  5.6970 ^ _069814_/Y (sg13g2_a22oi_1)
   3  117.00  1.3038  1.6799  7.3769 v _079295_/Y (sg13g2_nand2_1)
   2   66.83  1.0235  0.8639  8.6836 ^ _105212_/Y (sg13g2_o21ai_1)

The lane's output gate sits under lane 2's SRAM and the merge gate above it,
both east of the SRAM's west end, so the 180 um between them is routed round
the macro. Placement estimates give the first net 35 fF, the global routes 77
fF, and extraction 119 fF, so every repair before routing saw the path with
over 1 ns in hand and left the gates weak. ``sg13g2_a22oi_1`` and
``sg13g2_o21ai_1`` have no larger size in the kit.

Commit afc69b2 sizes on the global routes (``flow/route_sizing.tcl``, after
the flow's own repair in that stage): estimates follow the kit's extraction
rules, and the paths that keep under 1 ns get larger gates and swapped pins,
a few cells at a time, with no buffer added and no cell moved. It changed 70
cells (65 larger) and swapped 28 pins. At sign-off the pivot paths into
``u_rot.multiplier_2`` went from +0.439 to +0.554 ns and the worst rotation
path from +0.414 to +0.761 ns, and 15 endpoints keep under 0.8 ns where 46
did. The worst path became one inside lane 3 (+0.416 ns). Commit fd765b9
raises the bound to 1.3 ns, which changed 252 cells (237 larger, 15 smaller)
and swapped 114 pins. Sign-off then reads +0.559 ns as the worst setup
slack, in functional, capture and MBIST mode, on the same path inside lane 3
(``in_element`` to its multiplier's ``multiplicand_1[0]``), and the pivot
paths follow at +0.566 ns::

   3  134.57  0.6964  0.8538  3.1987 v g_lane[0].u_lane.pivot_diag[22]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   1  115.99  1.5089  1.5084  4.7071 ^ _077647_/Y (sg13g2_a22oi_1)
   3  100.64  1.1213  1.4826  6.1897 v _077648_/Y (sg13g2_nand2_1)
                                        0.5657   slack (MET)

The global-route estimates read this path at +1.15 ns and the worst at +1.07
ns, 0.6 and 0.5 ns above sign-off. The merge gate stays ``sg13g2_nand2_1``,
because the lane's ``sg13g2_a22oi_1`` before it has no larger size and a
larger merge gate would load it more. The distance, about 700 um from each
lane to the rotation unit in one cycle, is the plan's, so the rest of this
path can only be won by a repeater or by registering the lanes' pivots before
the merge.

Routed layouts
==============

.. list-table::
   :header-rows: 1

   * - layout
     - placed cells
     - setup repair buffers
     - limit repair buffers
     - remapped gates
     - hold buffers
     - clock tree buffers
     - setup (ns)
     - hold (ns)
   * - release 1.0 (run 09)
     - 73,878
     - 7,759
     - 1,359
     - 778
     - 1,222
     - 2,204
     - +0.319
     - +0.045
   * - B
     - 74,119
     - 3,235
     - 5,429
     - 1,450
     - 1,120
     - 2,227
     - -0.106
     - +0.051
   * - C
     - 74,098
     - 3,609
     - 5,227
     - 946
     - 993
     - 2,243
     - +0.414
     - +0.058
   * - C and sizing on the global routes under 1 ns
     - 74,099
     - 3,609
     - 5,227
     - 946
     - 995
     - 2,243
     - +0.416
     - +0.059
   * - C and sizing under 1.3 ns (commit fd765b9)
     - 74,099
     - 3,609
     - 5,227
     - 946
     - 995
     - 2,243
     - +0.559
     - +0.063
   * - G and sizing under 1.3 ns
     - 73,900
     - 7,810
     - 1,292
     - 893
     - 1,050
     - 2,177
     - +0.209
     - +0.052
   * - A and sizing under 1.3 ns
     - 73,875
     - not split
     - not split
     - not split
     - not split
     - not split
     - +0.304
     - +0.026

Setup and hold are sign-off's worst over the four modes, at slow and fast.
Electrical passed in every run (37 of 37 items). For layout C with sizing
under 1.3 ns, the one we keep, the own clock check (``make check-clock``)
gives these figures, against the targets of 3.0 ns and 0.6 ns:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - release 1.0 (ns)
   * - slow
     - 2.384
     - 0.555
     - 2.679 and 0.564
   * - typical
     - 1.530
     - 0.349
     - not recorded here
   * - fast
     - 1.050
     - 0.241
     - 1.210 and 0.263

Its global route at placement has 31 tracks of overflow, 3 of them in the
corridor, and the router ends with no violation. ``make cells
CELLS_EXPECT=74099`` passes: units hold 58,457 cells and the layout adds
15,642, of them 2,398 tie cells, 2,243 clock tree buffers and 995 hold
buffers. Standard-cell area is 1,097,603 um2 (release 1.0: 1,093,553).

Layout G shows what keeping none of the placer's passes does on its own:
199 more placed cells, 0.35 ns more setup slack at sign-off, and half the
overflow at placement. On release 1.0's placement (A) the sizing left hold at
+0.026 ns, at lane 2's SRAM input ``B_DIN[19]``: sized for setup, the drivers
into the SRAMs' data and address pins take hold slack that the repair before
had added there. A hold repair after the sizing, with the flow's margin, put
149 hold buffers into layout C, took setup to +0.462 ns and left a
``load_slew`` buffer driving 303.5 fF against its 300 fF limit, so it was taken
back. The sizing therefore needs sign-off's hold check on every new netlist.

Power at the typical corner (``make check-power``, the workload run of the
bench on the final netlist) rises with the global-route wire length at
placement:

.. list-table::
   :header-rows: 1

   * - layout
     - wire at placement (m)
     - total (mW)
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
   * - release 1.0 (run 09)
     - 5.58
     - 84.2
     - 39.4
     - 13.3
     - 17.7
   * - A and sizing under 1.3 ns
     - 5.58
     - 84.2
     - 39.4
     - 13.4
     - 17.7
   * - G and sizing under 1.3 ns
     - 6.00
     - 84.7
     - 39.8
     - 13.7
     - 17.6
   * - C and sizing under 1.3 ns
     - 6.24
     - 85.0
     - 40.1
     - 13.9
     - 17.3

The SRAMs take 13.7 mW in each. For layout C the whole check gives 85.00 mW
at full load, idle standard cells at 6.7% of full load and half rate at 55.3%
(release 1.0: 84.20 mW, 7.2% and 55.5%). The score unit's fence costs 0.4 m
of wire (A to G) and keeping none of the placer's passes 0.24 m more (G to
C). The plan's place for the score unit is thus longer in wire than the
south-west corner the placer chose; its gain is the routed slack with the
placer's passes left out (B to C).

On the layout of the 1 ns sizing the repair-buffer table gives 8,831 repair buffers, of
which 4,861 is the least that fanout asks for, 892 are in trees that slew or
capacitance asks for, 257 in trees for slack alone and 916 in trees that ask
for nothing. The fanout trees hold about 1,900 buffers over their least. Of
the trees that ask for nothing, about half have 7 or 8 loads once joined. The
router's limit repair takes the flow's slew margin off the fanout limit too,
so a net of 8 loads counts as a fanout violation (2,490 found at placement
against 805 without the margin).

Outcome
=======

The cause named in the order is real but recovers no placed cell: without the
placer's passes the same fanout trees come from the limits' repair, and the
routed layout has 199 cells more than with them (C against G). We keep C
with the sizing for its margins: the placement gains 1.0 ns, and the worst
routed slack is +0.559 ns with hold at +0.063 ns, against the targets of
+0.15 and +0.045 ns, where release 1.0 had +0.319 and +0.045 ns. It costs 221
placed cells and 0.8 mW (1%) over release 1.0. The recovery of placed cells
and power has to come from the netlist: fewer or smaller high-fanout nets,
such as ``scan_en`` (7,685 loads, at least 1,097 buffers alone), and the
multipliers, for which the extra slack leaves room.

Not run or not checked:

- Power of layouts B and C without the sizing, and the half-rate and idle
  runs of A and G (stopped after the workload run).
- Power recovery. In a separate session on the global routes of layout C
  with sizing under 1 ns, ``repair_timing -recover_power`` with a setup
  margin of 0.75 ns made 2,248 cells smaller and removed none, and kept
  0.85 ns at its estimates. Without a margin it removed 1,177 cells net but
  left 0.12 ns, which sign-off would read as a miss. Neither went into the
  flow.
- The whole sign-off, and the clocks check of sign-off. Only slack and
  electrical ran.
- The tree table's slack test uses placement estimates, and takes all trees
  out at once, so a tree counted for slack may be one of several on a path.
