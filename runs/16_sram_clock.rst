=======================================
Clock skew of the recovered design (16)
=======================================

Run 15's kept layout met every target but the clock skew with derates at the
slow corner: 0.654 ns against 0.6 ns (own clock check). Each layout below
starts from run 15's settings, differs in one change, was laid out at seven
threads and judged with the own clock check (``make check-clock``); the
kept one also with ``signoff run --only slack,electrical,clocks``.

Where the skew came from
------------------------

Each clock pin's early and late arrival at the slow corner with the
functional constraints, their derates and the extracted parasitics, taken
from the timer on run 15's layout (both edges; the falling edge less half a
period):

- latest: the 24 head-entry registers of each lane (2.70 to 2.74 ns late),
  behind the lane's unit gate and the entry's own gate, whose registers
  spread over about 800 x 700 um; then the ring's vector register and the
  lanes' diagonal word and SRAM output registers (2.69 ns);
- earliest: the eleven SRAM clock pins on the falling edge, 2.084 ns (lane
  0's SRAM) to 2.192 ns (target library), ahead of the earliest flops, the
  register block's threshold and synchronizer flops at 2.17 ns.

The tree builder reported 0.21 ns of skew on its estimates and 0.45 ns by the
timer with derates over all edges; extracted, the spread without derates is
0.41 ns, and the 5% derates add 0.24 ns on a 2.4 ns tree.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - change from run 15
     - insertion / skew slow, derates (ns)
     - skew typ / fast (ns)
     - kept
   * - none (run 15)
     - 2.738 / 0.654
     - 0.416 / 0.273
     - no
   * - tree and the repair after it estimated with the kit's extraction
       rules
     - 2.789 / 0.752
     - 0.491 / 0.333
     - no
   * - the router's clock tree repair on the detailed routes, skew bound
       0.3 ns: its one round raised the skew to 0.389 ns by its own measure
       and hold to -0.012 ns, and was undone
     - 2.738 / 0.654
     - 0.416 / 0.273
     - no
   * - one buffer (``sg13g2_buf_2``) ahead of each SRAM's clock pins after
       the tree, before the repair
     - 2.737 / 0.561
     - 0.369 / 0.247
     - yes
   * - the same, and clock gates free to be copied by the tree builder
     - 2.737 / 0.561 (no gate was copied)
     - 0.369 / 0.247
     - no

On the kept layout, sign-off gave setup +0.217 ns at slow and hold
+0.049 ns at fast in all four modes, and the electrical and clocks checks
passed (``--only slack,electrical,clocks``). The breakdown (``make cells``)
counts 66,016 placed cells: 2,265 clock tree cells, 1,495 hold buffers,
2,491 setup buffers with 747 remapped gates, and 6,066 buffers for slew,
capacitance and fanout. Run 15 counted only its first layout (65,347, with a
skew bound of 0.25 ns and no setup margin), so the cost of the buffers alone
was not measured. The skew is now set by lane 1's head-entry register
(2.737 ns) against the register block's threshold flops (2.177 ns), with
0.039 ns to spare.

Found on the way: ten inverters on the kept layout drive nothing, left so by
the repair; the breakdown now counts them apart.

Not run on these layouts: the whole sign-off and the power check. They ran on
the layout of the next run.
