=====================
Clock tree fix (04)
=====================

Run 03 left 1.51 ns of clock skew (2.0 ns by the tree builder, latency 1.6
to 3.6 ns) and clock-pin slew over 150 ps at 84 pins. This run found the
cause and closed the clock targets.

Diagnosis
=========

Grouping the clk sinks by the unit clock gate above them (slow corner,
placement estimate) showed that every branch but one was within 2.2 to 2.7
ns. The branch of the ring's read side ran from 2.17 to 4.11 ns with 0.49
ns of slew at the collar registers of ring bank 3::

   clkbuf_13_11_0  sg13g2_buf_1  at (860.6, 820.3) drives 0.11 pF, slew 0.67 ns
   clkbuf_14_16    sg13g2_buf_2  at (447.4, 400.7)
   clkbuf_leaf_43  sg13g2_buf_8  at (468.5, 393.1)
     -> u_ring.g_bank[3].u_sram.u_collar.* at y = 786 to 801

The leaf buffer stood 390 um south of its registers. The register channels
under the ring banks are fenced regions for placement, and the legalizer
keeps every cell outside a region's group out of it, so the tree's buffers
for the channel registers were pushed hundreds of microns away.

Fix
===

- The fences are lifted before the tree (``flow/lift_fences.tcl``). The
  placed cells keep their places.
- The tree gets a skew bound, so that the tree builder does not spend skew
  on timing: 0.4 ns first, then 0.25 ns after the project's clock check
  measured 0.685 ns with derates on the routed layout.
- Repair keeps 20% of capacitance and slew in hand, since routed wires
  loaded two FIFO SRAM outputs to 68 fF against 64 fF.
- Each scan port gets a buffer after stitching (sign-off's port check).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure, clk at slow
     - run 03
     - fences lifted, bound 0.4
     - bound 0.25
   * - latency by the tree builder (ns)
     - 1.61 to 3.62
     - 2.09 to 2.44
     - 2.24 to 2.46
   * - largest slew at a register (ps)
     - 468
     - 85
     - 84
   * - skew, own check with derates (ns)
     - not run
     - 0.685
     - 0.564
   * - skew, own check without derates (ns)
     - not run
     - 0.455
     - 0.325
   * - insertion delay, own check (ns)
     - not run
     - 2.653
     - 2.679
   * - sign-off clocks check
     - open (slew, port skew)
     - pass, register skew 0.240
     - pass, register skew 0.269 (run 05)

The first two columns of the tree builder come from placement estimates,
the own checks from the routed layout extracted by the project's script.
