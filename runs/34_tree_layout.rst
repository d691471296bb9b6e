==============================================
Release 1.3's layout in the working build (34)
==============================================

Run 33's kept settings were laid out again in the working build at eight
threads (``make final``), as a clean checkout lays them out, and judged with
the own clock check, ``signoff run signoff/ace.toml --only
slack,electrical,clocks`` and the own utilization and spare checks. Two
faults showed on the way, each fixed in the flow before the next layout.

.. list-table::
   :header-rows: 1

   * - layout
     - skew, slow, derates (ns)
     - sign-off, partial
     - fault and fix
   * - run 33's settings
     - 0.479
     - electrical fails: ``tck`` drives 17 pins, over the fanout limit of 8
     - under the skew bound of 0.08 ns the tree builder hangs ``tck``'s 17
       clock gates on the port; a clock port with more than eight loads
       now gets a ``sg13g2_buf_8`` for each eight (``cts_repair.tcl``)
   * - with the port buffers
     - 0.489
     - electrical fails: slew 2.597 ns at ``_084098_/Y`` (limit 2.507 ns)
     - the balance on the global routes leaves an ``sg13g2_o21ai_1`` with a
       global route round congestion and 0.15 pF of load (0.154 pF on the
       global routes, 0.152 pF extracted); the limits are repaired again
       after the balance (``route_sizing.tcl``)
   * - with the repair of the limits
     - 0.489
     - slack passes, but hold is +0.007 ns at fast, into lane 0's SRAM from
       ``diag_word[11]``
     - the flow's hold repair ran before the balance moved the SRAMs'
       clocks; hold is repaired again after it, with the SRAM pins' extra
       margin
   * - with hold repaired again (kept)
     - 0.485
     - slack, electrical and clocks pass: setup +0.390 ns at slow, hold
       +0.094 ns at fast
     - none

On the kept layout the own clock check reads, over every flop and SRAM
clock pin of ``clk`` and both edges:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, derates (ns)
     - skew, derates (ns)
     - without derates (ns)
   * - slow
     - 1.688 to 2.173
     - 0.485
     - 1.777 to 2.069, 0.293
   * - typical
     - 1.104 to 1.454
     - 0.350
     - 1.162 to 1.385, 0.223
   * - fast
     - 0.755 to 1.033
     - 0.278
     - 0.794 to 0.984, 0.190

The tree has 1,582 buffers on ``clk``, 9 to 12 cells deep, and 89 nets
under the tree builder's non-default rule. The utilization of the frozen
outline is 51.96% and the farthest logic cell lies 140.7 um from a whole
spare cluster.

SRAM hold margin
----------------

The repair keeps 0.06 ns more hold margin at the SRAMs' clock pins than
elsewhere, a figure set on release 1.2's tree. Measured again here: after
the last hold repair the global routes' estimate gives the SRAM inputs at
least +0.10 ns of hold at the repair's margin, which is +0.16 ns at
sign-off's uncertainty. The timer with sign-off's extracted parasitics at
fast reads +0.11 ns at the worst SRAM input (``g_lane[1]``'s ``B_DIN[14]``).
The estimate is 0.05 ns kind there, so the 0.06 ns stays.

Not run on this layout: the whole sign-off, the power check and the other
own checks. They ran in the record run (36). The power check ran on run
33's kept layout: 62.2 mW of standard cells at full load (limit 63.5 mW),
idle 4.7% and half rate 52.8%, against release 1.2.1's 58.3 mW. The larger
tree buffers cost about 4 mW.
