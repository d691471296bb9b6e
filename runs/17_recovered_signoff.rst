===========================================
Whole sign-off of the recovered design (17)
===========================================

``make signoff`` on a clean checkout of commit 0bffef0, in an empty build
folder, at eight threads: synthesis, the layout to GDS, the hand-off views
and ``signoff run signoff/ace.toml`` with every check in all four modes at
both corners. It took 74 minutes.

Verdict: SIGNOFF FAIL, 29 checks passing, ``mutants`` open (listed in
``tb/pending``), ``record`` failing, and ``frozen``, ``levels`` and
``faults`` not applicable. The record check compares the run's main figures
with ``runs/signoff.csv``, which still held release 1.0's, and three moved
by more than 2% as the recovery meant them to: synthesized cells 63,942 to
56,195, cell area 1,093,550 to 1,032,011 um2, and sign-off's workload power
79.8 to 66.9 mW. The record run that renews the file is run 18.

The signoff recipe stopped after the failing sign-off command, before the
own checks, because the shell's ``-e`` and ``pipefail`` ended it; the recipe
now keeps both statuses. The own checks (``make checks``) ran instead on a
second build of the same commit's flow inputs, whose final DEF and netlist
``cmp`` found byte for byte equal to run 17's, and all seven passed: scan
(8 chains, 7,458 flops), four-state reset, MBIST through the TAP on 11
SRAMs with 2 planted faults reported, clock, gating, power and utilization.

A first attempt on commit 83e3639 stopped at the netlist reader of the rtl,
structure, equivalence and crossings checks: the shared tie cells and their
nets had one name each (fixed in the tie hook), and its views were 1.0's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 17
     - target
   * - placed cells (sign-off) / synthesized
     - 66,016 / 56,195
     - at most 62,000 (missed)
   * - setup at slow, all modes (sign-off)
     - +0.217 ns
     - at least +0.15 ns
   * - hold at fast, all modes (sign-off)
     - +0.049 ns
     - no worse than +0.045 ns
   * - clock insertion / skew with derates, slow (own check)
     - 2.737 / 0.561 ns
     - 3.0 / 0.6 ns
   * - the same at fast (own check)
     - 1.177 / 0.247 ns
     - 3.0 / 0.6 ns
   * - mean register latency / skew at the registers (sign-off)
     - 2.564 / 0.316 ns
     -
   * - standard-cell power at full load, typical (own check)
     - 57.3 mW (total 71.0 mW, SRAMs 13.7 mW)
     - at most 63.5 mW
   * - idle / half rate over full load (own check)
     - 4.8% / 52.3%
     - 15% / 60%
   * - flops behind clock gates (own check)
     - 97.0% (7,295 of 7,520)
     - at least 90%
   * - static IR drop at full load (sign-off)
     - 0.57% VDD, 0.52% VSS
     - 1.6%
   * - utilization of the frozen outline (own check)
     - 51.15%
     - at most 53.5%
   * - mutants over all modules / in control logic
     - 25 of 30 / 16 of 20
     - 26 / 14
   * - compare points of the rtl check resting on random cycles
     - 285 of 25,717 (lane multiplier products)
     - none (aim)
   * - DRC violations (kit's deck, density rules not checked)
     - 0
     - 0

Margins against each target: setup 67 ps over +0.15 ns, hold 4 ps over
+0.045 ns (49 ps in all), insertion 263 ps, skew 39 ps, power 6.2 mW,
idle 10.2 points, half rate 7.7 points, gating 7 points, utilization 2.35
points. The survivor 17 of the mutants is described in ``tb/pending``.

The worst setup path is still the lanes' pivot merge into an operand
register of the rotation unit's second multiplier: its ``sg13g2_nand2_1``
and ``sg13g2_a22oi_1`` take 3.6 ns of the path, against 2.5 ns in release
1.0, since the 0.2 ns setup margin of the repair and the later SRAM clocks
left it as it was. It meets the target with 67 ps to spare.

Worst paths
-----------

The list below was written by ``python3 scripts/worst_paths.py`` from the
timing reports of run 17.


Worst setup path of each mode
-----------------------------

- func, slow (slow_1p08V_125C): slack +0.217 ns, group clk

  - from ``g_lane[0].u_lane.pivot_diag[21]$_DFF_P_``
  - to ``u_rot.multiplier_2.b[21]$_DFFE_PP_``
  - launch clock 2.676 ns, data 6.523 ns in 10 stages, capture clock 2.441 ns
  - largest stages: sg13g2_nand2_1 1.837 ns, sg13g2_a22oi_1 1.747 ns, sg13g2_sdfrbpq_1 0.913 ns

- func, fast (fast_1p32V_m40C): slack +2.592 ns, group clk

  - from ``m_axis_tready``
  - to ``u_fifo.m_axis_tdata[13]$_DFFE_PP0P_``
  - input delay 4.896 ns, data 0.617 ns in 12 stages, capture clock 0.952 ns
  - largest stages: sg13g2_a22oi_1 0.116 ns, in 0.077 ns, sg13g2_buf_1 0.074 ns

- shift, slow (slow_1p08V_125C): slack +3.935 ns, group asynchronous

  - from ``trst_n``
  - to ``u_tap.control[2]$_DFFE_NN0P_``
  - input delay 20.663 ns, data 0.509 ns in 5 stages, capture clock 0.615 ns
  - largest stages: sg13g2_buf_1 0.248 ns, sg13g2_buf_8 0.126 ns, sg13g2_buf_8 0.116 ns

- shift, fast (fast_1p32V_m40C): slack +4.431 ns, group asynchronous

  - from ``trst_n``
  - to ``u_tap.control[2]$_DFFE_NN0P_``
  - input delay 20.297 ns, data 0.218 ns in 5 stages, capture clock 0.274 ns
  - largest stages: sg13g2_buf_1 0.107 ns, sg13g2_buf_8 0.052 ns, sg13g2_buf_8 0.048 ns

- capture, slow (slow_1p08V_125C): slack +0.217 ns, group clk

  - from ``g_lane[0].u_lane.pivot_diag[21]$_DFF_P_``
  - to ``u_rot.multiplier_2.b[21]$_DFFE_PP_``
  - launch clock 2.676 ns, data 6.523 ns in 10 stages, capture clock 2.441 ns
  - largest stages: sg13g2_nand2_1 1.837 ns, sg13g2_a22oi_1 1.747 ns, sg13g2_sdfrbpq_1 0.913 ns

- capture, fast (fast_1p32V_m40C): slack +2.592 ns, group clk

  - from ``m_axis_tready``
  - to ``u_fifo.m_axis_tdata[13]$_DFFE_PP0P_``
  - input delay 4.896 ns, data 0.617 ns in 12 stages, capture clock 0.952 ns
  - largest stages: sg13g2_a22oi_1 0.116 ns, in 0.077 ns, sg13g2_buf_1 0.074 ns

- bist, slow (slow_1p08V_125C): slack +0.217 ns, group clk

  - from ``g_lane[0].u_lane.pivot_diag[21]$_DFF_P_``
  - to ``u_rot.multiplier_2.b[21]$_DFFE_PP_``
  - launch clock 2.676 ns, data 6.523 ns in 10 stages, capture clock 2.441 ns
  - largest stages: sg13g2_nand2_1 1.837 ns, sg13g2_a22oi_1 1.747 ns, sg13g2_sdfrbpq_1 0.913 ns

- bist, fast (fast_1p32V_m40C): slack +2.592 ns, group clk

  - from ``m_axis_tready``
  - to ``u_fifo.m_axis_tdata[13]$_DFFE_PP0P_``
  - input delay 4.896 ns, data 0.617 ns in 12 stages, capture clock 0.952 ns
  - largest stages: sg13g2_a22oi_1 0.116 ns, in 0.077 ns, sg13g2_buf_1 0.074 ns

Worst hold path of each mode
----------------------------

- func, slow (slow_1p08V_125C): slack +0.201 ns, group clk

  - from ``g_lane[3].u_lane.value_4[23]$_DFFE_PP_``
  - to ``g_lane[3].u_lane.u_store.u_macro``
  - launch clock 2.376 ns, data 1.394 ns in 6 stages, capture clock 2.693 ns
  - largest stages: sg13g2_dlygate4sd3_1 0.590 ns, sg13g2_sdfrbpq_1 0.401 ns, sg13g2_a221oi_1 0.171 ns

- func, fast (fast_1p32V_m40C): slack +0.049 ns, group clk

  - from ``u_ring.request_word[6]$_DFFE_PP_``
  - to ``u_ring.g_bank[3].u_sram.u_macro``
  - launch clock 0.982 ns, data 0.458 ns in 5 stages, capture clock 1.088 ns
  - largest stages: sg13g2_a22oi_1 0.179 ns, sg13g2_sdfrbpq_1 0.120 ns, sg13g2_buf_4 0.114 ns

- shift, slow (slow_1p08V_125C): slack +0.201 ns, group clk

  - from ``g_lane[3].u_lane.value_4[23]$_DFFE_PP_``
  - to ``g_lane[3].u_lane.u_store.u_macro``
  - launch clock 2.376 ns, data 1.394 ns in 6 stages, capture clock 2.693 ns
  - largest stages: sg13g2_dlygate4sd3_1 0.590 ns, sg13g2_sdfrbpq_1 0.401 ns, sg13g2_a221oi_1 0.171 ns

- shift, fast (fast_1p32V_m40C): slack +0.049 ns, group clk

  - from ``u_ring.request_word[6]$_DFFE_PP_``
  - to ``u_ring.g_bank[3].u_sram.u_macro``
  - launch clock 0.982 ns, data 0.458 ns in 5 stages, capture clock 1.088 ns
  - largest stages: sg13g2_a22oi_1 0.179 ns, sg13g2_sdfrbpq_1 0.120 ns, sg13g2_buf_4 0.114 ns

- capture, slow (slow_1p08V_125C): slack +0.201 ns, group clk

  - from ``g_lane[3].u_lane.value_4[23]$_DFFE_PP_``
  - to ``g_lane[3].u_lane.u_store.u_macro``
  - launch clock 2.376 ns, data 1.394 ns in 6 stages, capture clock 2.693 ns
  - largest stages: sg13g2_dlygate4sd3_1 0.590 ns, sg13g2_sdfrbpq_1 0.401 ns, sg13g2_a221oi_1 0.171 ns

- capture, fast (fast_1p32V_m40C): slack +0.049 ns, group clk

  - from ``u_ring.request_word[6]$_DFFE_PP_``
  - to ``u_ring.g_bank[3].u_sram.u_macro``
  - launch clock 0.982 ns, data 0.458 ns in 5 stages, capture clock 1.088 ns
  - largest stages: sg13g2_a22oi_1 0.179 ns, sg13g2_sdfrbpq_1 0.120 ns, sg13g2_buf_4 0.114 ns

- bist, slow (slow_1p08V_125C): slack +0.201 ns, group clk

  - from ``g_lane[3].u_lane.value_4[23]$_DFFE_PP_``
  - to ``g_lane[3].u_lane.u_store.u_macro``
  - launch clock 2.376 ns, data 1.394 ns in 6 stages, capture clock 2.693 ns
  - largest stages: sg13g2_dlygate4sd3_1 0.590 ns, sg13g2_sdfrbpq_1 0.401 ns, sg13g2_a221oi_1 0.171 ns

- bist, fast (fast_1p32V_m40C): slack +0.049 ns, group clk

  - from ``u_ring.request_word[6]$_DFFE_PP_``
  - to ``u_ring.g_bank[3].u_sram.u_macro``
  - launch clock 0.982 ns, data 0.458 ns in 5 stages, capture clock 1.088 ns
  - largest stages: sg13g2_a22oi_1 0.179 ns, sg13g2_sdfrbpq_1 0.120 ns, sg13g2_buf_4 0.114 ns

