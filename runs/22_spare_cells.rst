============================
Layout with spare cells (22)
============================

Release 1.2 places 80 clusters of spare cells ahead of global placement
(``flow/spares.tcl``) and removes the cells that drive nothing. Three
layouts were made on the working build, each judged by a partial sign-off
(``--only``) and the own checks that the spares touch. The RTL, the outline,
the pins, the taps and the floorplan are release 1.1's.

First layout
------------

Commit a6b09a0 without the tie of the clock pins. Sign-off of structure,
placement, electrical, slack, constrained and clocks::

    FAIL  structure    6 of 7 items passed, 19 s
            fail undriven: 240 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c00_flop0.CLK, ...
    FAIL  constrained  28 of 33 items passed, 330 s
            fail registers: 160 registers are clocked in no mode: spare_c00_flop0/CLK, ...
    figures: setup_slack_ns=0.3401 hold_slack_ns=0.018534

The tie loop of the spare stage took only pins of the signal type, and the
cell LEF gives the clock pins of the flops and of the clock gate their own
type, so those 240 pins were left open. The spare check, which was written
at the same time, failed on this layout for the same pins. The stage now
ties clock pins too. The five tie-low cells of a cluster then hold 8, 8, 8,
8 and 6 pins.

The floorplan step had left ten inverters with open outputs (as in release
1.1), and two more inverters fed only those. The spare stage removes all
twelve before it places the clusters.

Second layout
-------------

Commit a6b09a0. The same six checks pass, with setup +0.427 ns at slow and
hold +0.041 ns at fast. The worst hold path runs from the ring's input
buffer register ``u_ring.buffer_data_0[15]`` through a hold buffer and two
slew buffers into ring bank 1's ``A_DIN[15]``, against the SRAM's hold time
of 0.372 ns. Release 1.1 holds +0.049 ns, and the order asks for +0.045 ns
at least.

Hold into the SRAMs has been the worst hold at sign-off since release 1.0,
and sign-off reads it up to 0.06 ns tighter than the repair after the tree,
which estimates wires from the placement. The repair now keeps 0.11 ns of
hold uncertainty at the 30 SRAM clock pins, 0.06 ns more than the 0.05 ns
of the constraints elsewhere. Sign-off's own constraints are unchanged.

Third layout
------------

Commit c52bc03, the layout that the record and release runs rebuild.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21)
     - second layout
     - third layout
   * - setup at slow (ns)
     - +0.217
     - +0.427
     - +0.275
   * - hold at fast (ns)
     - +0.049
     - +0.041
     - +0.074
   * - hold buffers
     - 1,495
     - not counted
     - 1,653
   * - placed cells, spares apart
     - 66,016
     - 65,200
     - 65,476
   * - clock insertion and skew with derates at slow (ns)
     - 2.737, 0.561
     - not run
     - 2.546, 0.587
   * - largest distance to a full spare cluster (um)
     - no spares
     - 141.6
     - 141.6
   * - utilization of the frozen outline, spares included
     - 51.15%
     - 51.91%
     - 51.91%

The own checks ran on the third layout: spares pass (80 clusters, 1,840
cells, every logic cell within 141.6 um of a full cluster, the farthest a
gate at 1,224 x 221 um east of the clock trunk, from ``spare_c31``), clock, gating
(97.0%, 7,295 of 7,520 flops, 160 spare flops apart) and utilization pass.
The placed netlist is proved equal to the synthesized one with the spare
flops in it. Power, scan shift, the four-state reset and MBIST were not run
here; the record run runs them.
