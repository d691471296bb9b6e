===========================
Decap before routing (06)
===========================

The fill had been plain fill cells only, because decap cells had been
reported to break Metal1 spacing (M1.b, 0.18 um) beside the rails. This run
checked that report on our layout and then placed decap cells where the
cells draw their current.

Decap as fill
=============

We first set the fill to ``sg13g2_fill_1``, ``sg13g2_fill_2``,
``sg13g2_decap_4`` and ``sg13g2_decap_8``, as the platform does, and ran the
Metal1 table of the kit's KLayout deck alone on the whole GDS (M1.a, b, e,
f, g and i, 6 minutes). It found nothing. The fill step had placed 89,836
``sg13g2_decap_8`` and 12,175 ``sg13g2_decap_4`` after detailed routing.

- A decap cell's Metal1 beyond its rails belongs to its supply pins and
  stays 0.13 um (``decap_4``) or 0.155 to 0.175 um (``decap_8``) inside the
  cell's edge. No other cell of the layout has Metal1 nearer than 0.105 um to
  its edge, so two abutting cells keep at least 0.235 um.
- The router's only Metal1 in the top cell is the rails and the landing
  pads of its Via1, since signals route on Metal2 to Metal5. None of them
  comes nearer than 0.235 um to a decap cell's Metal1.

A spacing fault beside a decap cell can therefore come only from router
Metal1 in the sites next to it, such as wires that a router with Metal1
routing draws through sites that it saw empty before the fill. This flow
draws none there.

Decap where the current is drawn
================================

``flow/decap.tcl`` runs before detailed routing. It maps the drop on VDD at
the slow corner with the rails fed at every strap, so that the map follows
the cells' own current, places decap cells to 1.5 nF by that map, and joins
their supply pins. The router then sees the cells, and the rest of the free
sites take plain fill after routing. The standard cells switch about 0.37
nF a cycle at full load (70.5 mW at 1.2 V and 133 MHz, the SRAMs aside), so
1.5 nF is about four times that.

Each cell's capacitance comes from an AC run in ngspice on the kit's
transistor netlist of the cell with the typical models at 1.2 V and 25 C.
The kit's Liberty and LEF give none.

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - C typical (fF)
     - C slow, fast models (fF)
   * - ``sg13g2_decap_4``
     - 7.26
     - 17.9
     - 17.4, 18.5
   * - ``sg13g2_decap_8``
     - 12.70
     - 35.5
     - 34.4, 36.5

The cells were counted by unit, each going to the unit of the nearest
standard cell. Cells without a unit in their name take the unit of the
cells they connect to.

.. list-table::
   :header-rows: 1

   * - unit
     - ``decap_4``
     - ``decap_8``
     - C (pF)
   * - lane 0
     - 642
     - 3,352
     - 130.4
   * - lane 1
     - 581
     - 2,543
     - 100.6
   * - lane 2
     - 579
     - 2,318
     - 92.6
   * - lane 3
     - 689
     - 5,436
     - 205.1
   * - rotation unit
     - 1,058
     - 4,067
     - 163.2
   * - score unit
     - 441
     - 4,369
     - 162.8
   * - ring read registers and chain
     - 226
     - 3,090
     - 113.6
   * - ring, other
     - 435
     - 5,618
     - 207.0
   * - sequencer
     - 312
     - 2,613
     - 98.2
   * - clock tree
     - 233
     - 2,537
     - 94.1
   * - FIFO
     - 98
     - 1,505
     - 55.1
   * - register block
     - 127
     - 1,339
     - 49.8
   * - MBIST, TAP, target library, none
     - 66
     - 697
     - 25.9
   * - total
     - 5,487
     - 39,484
     - 1,498.4

The total is 1.50 nF, or 430 pF/mm2 over the core of 2,286.72 x 1,523.34
um. The lanes, the rotation and score units and the ring's read registers
hold 0.97 nF of it (65%). The map is drawn from the flow's default
activity, so the ring's write side, the sequencer and the clock tree get
their share too. Decap in every free site would give 3.40 nF.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - plain fill (run 05)
     - decap before routing
   * - router violations
     - 0
     - 0
   * - KLayout Metal1 table, whole GDS
     - not run alone
     - 0
   * - KLayout main and extra rules, two 100 x 100 um clips
     - 0 inside the clips
     - 0 inside the clips
   * - sign-off lvs
     - pass
     - pass, 13 of 13
   * - sign-off placement, grid, routing, antenna
     - pass
     - pass
   * - signal wire length, sign-off (m)
     - 4.354
     - 4.354
   * - setup slack, sign-off (ns)
     - +0.319
     - +0.319
   * - hold slack, sign-off (ns)
     - +0.045
     - +0.045

The clips lie in the densest decap around (1,380, 300) um and in lane 3
around (2,250, 250) um. Markers within 2 um of a clip's edge come from the
cut and were left out. A Metal1 box put 0.10 um beside a decap cell in the
first clip gave two M1.b markers and one M1.d.

The whole deck on the whole GDS (about two hours) was not run.
