===================================
Power breakdown of release 1.0 (10)
===================================

Release 1.1 has to bring standard-cell power at full load from 70.5 mW to
63.5 mW at most. This run takes the 70.5 mW of the power check on run 09's
layout apart, to show where the 7 mW can come from.

What ran
========

The netlist, DEF and extracted SPEF of run 09 were copied into an empty build
folder (the SPEF is newer than the DEF, so the check extracts nothing). The
workload run of ``make check-power`` was then repeated step by step with the
same commands, the simulator on 3 threads, and the pin dump kept. The power
report is byte for byte that of run 09::

   Sequential             3.75e-02   1.89e-03   5.39e-06   3.94e-02  46.8%
   Combinational          4.03e-03   9.30e-03   7.55e-06   1.33e-02  15.8%
   Clock                  6.18e-03   1.15e-02   3.42e-05   1.77e-02  21.1%
   Macro                  1.37e-02   0.00e+00   1.78e-06   1.37e-02  16.3%
   Total                  6.14e-02   2.27e-02   4.89e-05   8.42e-02 100.0%

``scripts/power_detail.tcl`` reads the same inputs, writes every cell's power
and pin activities, and then sets every flop pin but the clock to no
transitions, which leaves each flop's clock-pin power at the activity of its
gate. ``scripts/power_breakdown.py`` groups the cells by unit (as
``scripts/cell_breakdown.py`` does, with the cells that the layout adds given
the unit of their loads) and by class, traces each flop's clock to its gate,
and, given the dump, counts the cycles in which each register word changes::

   CHECK_DEF=build/flow/final/ace_top.def CHECK_SPEF=build/checks/extract/ace_top.spef \
       CHECK_ACTIVITY=build/checks/power/run/workload.vcd CHECK_SCOPE=ace_tb/dut DETAIL_OUT=DIR \
       openroad -no_init -threads 3 -exit scripts/power_detail.tcl
   python3 -B scripts/power_breakdown.py --def build/flow/final/ace_top.def --lef LEF ... \
       --instances DIR/instances.tsv --clock-only DIR/flops_clock_only.tsv --period 7.518 \
       --dump build/checks/power/run/workload.vcd

Where the power goes
====================

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - flops, clock pins
     - 7,674
     - 32.65
   * - flops, data
     -
     - 6.74
   * - clock tree buffers
     - 2,204
     - 17.62
   * - multiplier logic (six multipliers)
     - 22,877
     - 6.56
   * - other logic
     - 27,267
     - 3.12
   * - setup repair buffers (``rebuffer*``)
     - 7,754
     - 2.99
   * - other layout cells (hold, fanout, ports, ties)
     - 6,016
     - 0.68
   * - clock gates
     - 73
     - 0.09
   * - **standard cells**
     - 73,865
     - **70.44**

By unit, each lane draws 9.5 to 9.7 mW, the rotation unit 11.5, the score
unit 6.3, the sequencer 5.9, the ring 3.9, the registers 1.8 and MBIST 1.4;
the rest is under 1 mW.

Every unit clock gate is open in every cycle of the workload, and synthesis
put gates of its own only on registers of the ungated clocks. So 6,500 flops
(31.2 mW of clock pins) are clocked on every cycle, although most of them
load rarely. The timer charges a flop about 16.5 fJ per clock edge, since it
adds the kit's unconditional clock-pin table to the state-dependent ones.
The clock tree's 17.6 mW splits into 6.1 mW inside the buffers, 3.6 mW on
their own input pins, 3.8 mW on the flop clock pins and 4.1 mW of wire. Of
the 1,052 buffers above the leaves, 610 drive a single load and draw 3.0 mW.

Registers that load rarely
==========================

The saving gates each word of four bits or more on the cycles in which it
changes, which is a lower bound for its loads. It counts the word's clock
pins and its share of the leaf buffers (1.49 uW for a flop clocked on every
cycle), less 5.94 uW for each new gate, the figure of a unit gate at full
rate.

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - word changes per cycle
     - clock pins (mW)
     - gates
     - saving (mW)
   * - ``g_lane[*].u_lane.regfile``
     - 768
     - 0.009
     - 3.70
     - 32
     - 4.61
   * - ``u_score.ring_value``
     - 360
     - 0.166
     - 1.61
     - 9
     - 1.74
   * - ``u_ring.g_bank[*].u_sram.dout``
     - 320
     - 0.003
     - 0.63
     - 5
     - 0.80
   * - ``g_lane[*].u_lane.u_store.a_dout``
     - 128
     - 0.140
     - 0.63
     - 4
     - 0.69
   * - ``u_seq.hold_f_y``
     - 120
     - 0.018
     - 0.52
     - 1
     - 0.68
   * - ``u_rot.f_value``
     - 120
     - 0.036
     - 0.52
     - 5
     - 0.64
   * - ``g_lane[*].u_lane.diag_word``, ``pivot_diag``
     - 192
     - 0.005
     - 0.94
     - 8
     - 1.18
   * - ``g_lane[*].u_lane.vector_head``
     - 96
     - 0.030
     - 0.46
     - 4
     - 0.56
   * - ``u_regs.tlib_wdata``, ``u_ring.buffer_data_0``, ``_1`` (ungated)
     - 192
     - 0.000
     - 1.11
     - 3
     - 1.38

The first ten groups give 11.4 mW with 69 gates, the first twenty 15.3 mW.

Candidates for release 1.1
==========================

.. list-table::
   :header-rows: 1

   * - change
     - estimate (mW)
     - basis
   * - gates on the lane register file rows
     - 4.6
     - 32 gates, enable ``valid_3 && regfile_3`` and the row
   * - gates on the other groups of the table above
     - 5 to 7.5
     - 39 gates, enables already in the RTL
   * - fewer clock tree buffers (balancing chains, larger leaf clusters)
     - 2 to 3.5
     - 4.4 uW for each buffer removed
   * - radix-4 multipliers
     - 1.5 to 2.5
     - 0.29 mW for each 1,000 logic cells (0.39 in the lanes), 7 to 10 uW for each flop
   * - gates on the rotation multipliers' operand and product registers
     - 0.5
     - loads on 13 to 20% of cycles
   * - removing the 7,754 ``rebuffer*`` cells
     - 0.6
     - their internal power and input pins; their loads stay

The multipliers and the repair buffers alone give 2 to 3 mW, which leaves
the block near 68 mW. The target needs the register-file gates and at least
a few of the other groups. A saving of 7 to 12 mW at full load and half of
it at half rate moves the half-rate ratio from 55.5% to about 56%, under
60%.

Not run or not checked
======================

- The half-rate and idle runs, whose inputs are those of run 09, and with
  them the verdict of the power check.
- No change was laid out or simulated. The simulation has no delays, so no
  glitch power is counted, and the savings are estimates.
- Two synthesis trials without layout (a smaller minimum set of bits for
  inferred gates, and the registers not kept) also put gates only on the
  ungated clocks (``u_regs``, ``u_tap`` and 100 bits of ``u_ring``).
