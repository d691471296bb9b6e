===========================
Mantid-ACE integration notes
===========================

These notes are for the chip team that places the hardened ``ace_top``
block. The ports, registers and records are given in the Mantid-ACE
interface, and the floorplan and clocking in the Mantid-ACE specification.
The figures below come from the layout of commit b754513 and its whole
sign-off (run 05).

Views
=====

``make views`` writes the hand-off views to ``build/flow/views``. Each
corner's timing model and parasitics come from a session of their own, so
that the fast model does not take the slow corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``ace_top.gds``
     - layout, cells and SRAMs merged
   * - ``ace_top.lef``
     - abstract: 2,347.13 x 1,584.83 um, signal pins on Metal2 and Metal3
       at the south, east and west edges, VDD and VSS on TopMetal1
   * - ``ace_top_slow.lib``, ``ace_top_typ.lib``, ``ace_top_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``ace_top_slow.spef``, ``ace_top_typ.spef``, ``ace_top_fast.spef``
     - parasitics at maximum, typical and minimum RC
   * - ``ace_top.v``, ``ace_top_pg.v``
     - netlist with scan and MBIST, without and with supply connections
   * - ``ace_top.sdc``
     - functional-mode constraints, flat, with the port budgets resolved

The timing models carry no on-chip variation, so the top applies its own
5% derate to the block. They cover the functional mode only, and the scan
and test ports have no arcs. The kit has no standard-cell Liberty at -55 C,
so the fast model takes the cells at -40 C with the SRAMs at -55 C. The
platform gives one extraction model, so maximum and minimum RC scale its
capacitance by 12% up and down.

The block holds 1.50 nF of decap cells (430 pF/mm2 of core) and plain
standard-cell fill, but no metal fill. Its DRC ran without the kit's density
rules, so fill and the density check are the chip's.

Supply
======

The block's grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the
chip. The chip feeds each rail through five taps on the die's horizontal
centerline, at the points listed in the specification's Floorplan section,
where a VDD and a VSS strap on TopMetal1 pass. The block's own static drop is
0.63% at full load from these ten points, within its 1.6% share.

Power at the typical corner on the final netlist with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - load
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
   * - full load (workload)
     - 84.2
     - 13.7
     - 70.5
   * - half rate
     - 40.4
     - 1.71
     - 38.7
   * - idle
     - 5.05
     - 0.002
     - 5.05

Clocks
======

Insertion delays at slow with the 5% derates, over every flop and SRAM clock
pin, are given below. The chip balances the corrector, this block and the
packetizer to these figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - sinks
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - ``clk``
     - 7,369
     - 2.115
     - 2.679
     - 0.564
   * - ``hclk``
     - 258
     - 0.776
     - 0.919
     - 0.142
   * - ``tck``
     - 62
     - 1.025
     - 1.239
     - 0.215

Without the derates ``clk`` lies between 2.226 and 2.551 ns. Port budgets
count from the mean arrival of each clock at its port registers, and the
timing models include the block's own latency.

Test
====

Scan runs at 25 MHz with ``test_mode`` high and ``scan_en`` selecting shift.
The eight chains are stitched by location, seven on ``clk`` with 1,050 or
1,051 flops each and one on ``hclk`` with 258 flops. Each scan output is low
unless ``scan_en`` is high, and each scan port has a buffer. The TAP is
outside the chains. Memory BIST for all 11 SRAMs runs through the TAP, as the
interface's Memory BIST section describes.
