====================================
Shared tie cells on SRAM pins (11)
====================================

Release 1.0's layout held 2,440 tie cells. 1,359 of them drove one SRAM pin
each: the bit masks (``A_BM``, ``B_BM``, ``A_BIST_BM``, ``B_BIST_BM``) and the
delay selects (``A_DLY``, ``B_DLY``) that the SRAM wrappers tie to 1. Of
the other 1,081, four drive output ports and 1,077 drive 6,437 flop inputs
(the reset pins of flops without reset and ten data pins), about six to a
cell. These stay as they were.

Cause
=====

Synthesis drives the constant pins from one tie cell of each value through
trees of buffers. The floorplan step gives each load of a tie its own tie
cell, and the
repair after global placement merges ties that stand close and removes the
buffers behind them. That repair treats the pins of a macro differently: it
gives each one a tie cell of its own and parts any tie that two macro pins
share, even two pins 1.4 um apart. None of the optimization settings that
bear on ties or ports changed this on release 1.0's placement. A tie whose
net is marked dont_touch is left whole.

Fix
===

``flow/ties.tcl`` runs before the placement repair. For each macro it
finds the input pins whose nets lead, through buffers and inverters, to a
tie cell, and sorts them along the macro edge. It cuts them into runs of
consecutive pins of near equal size, at most eight to a run, which is the
fanout limit that the cell library's ``default_max_fanout`` gives every
output (the tie cells have no limit of their own, and their capacitance
limit is the library default of 300 fF). Each run gets one tie cell of its
value, placed in the first row below the pins, and the net and the tie are
marked dont_touch. The ties and buffers that fed these pins before are
removed. The flow's margins (``CAP_MARGIN``, ``SLEW_MARGIN``,
``HOLD_SLACK_MARGIN``) are unchanged.

A 129-pin single-port macro gets 17 ties, the 130-pin two-port macro 17
and the FIFO's 65 pins 9, so the 11 macros need 179 ties.

``scripts/check_ties.py`` checks a DEF against the RTL: every pin that an
SRAM wrapper ties off must be on the net of exactly one tie cell of its
value, with no port or other driver, only pins of the same macro, and at
most eight of them. ``make check-ties-fault`` shows it failing on three
damaged copies of the DEF: a pin taken off its net, a ninth pin moved onto a
tie, and a tie cell turned into one of the other value.

Result
======

The layout ran to GDS with 3 threads. The same target at the parent commit,
also with 3 threads, gave a DEF identical to release 1.0's, so the
differences below come from this change alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - tie cells, placed and final DEF
     - 2,440
     - 1,260
   * - tie cells on SRAM pins
     - 1,359
     - 179 (73 with 7 pins, 106 with 8)
   * - placed cells (macros, fill and decap aside)
     - 73,878
     - 72,679
   * - standard-cell area (um2)
     - 1,093,553
     - 1,083,583
   * - placed setup WNS, ideal clocks (ns)
     - -0.222
     - -0.202
   * - global route overflow at placement (tracks)
     - 12
     - 14
   * - worst setup slack at the end of the flow, not sign-off (ns)
     - +0.48
     - +0.40
   * - router DRC after detailed route
     - 0
     - 0

The tie check on the final DEF::

   1260 tie cells in the DEF, 179 of them on 1359 constant SRAM pins, largest fanout 8
   PASS constant SRAM pins

The electrical check of the sign-off command on the final DEF, in all four
modes at the three corners::

   PASS  electrical   37 of 37 items passed, 403 s
   fanout/func/slow_1p08V_125C   0 pins over; worst _053727_/Y 8 (at most 8)

The largest tie net is 33.2 fF in the slow extraction of that run.

Not run
=======

- Sign-off slack, clocks, power, IR drop, DRC and LVS were not run on this
  layout, nor were the own checks or the early sign-off. The worst slack
  above is the flow's own figure.
- ``make cells`` stops on this layout: the inverter ``_060945_``, which
  setup repair now drives from a repair cell and which feeds only a scan
  input, reaches no unit, since the breakdown looks back through named and
  synthesized cells only. Its placed count above is taken from the DEF
  directly.
- The hand-off views were not rebuilt, so the committed views no longer
  match this layout.
