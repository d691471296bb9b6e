================================
Clock skew of release 1.2 (30)
================================

Release 1.2's routed layout (final DEF ``092415a1...``) passes the own clock
check with 13 ps to spare: 0.587 ns of skew with derates at slow against
0.6 ns (run 23). We measured where that skew comes from, one clock sink at
a time, on the same DEF and the parasitics that the own check extracted from
it, with the functional constraints, their 5% derates and propagated clocks.
No layout was made. With ``REL`` the build folder of release 1.2:

::

    make clock-branches CLOCK_DEF=$REL/flow/final/ace_top.def \
        CLOCK_SPEF=$REL/checks/extract/ace_top.spef CLOCK_CORNER=slow

``scripts/clock_sinks.tcl`` writes one line per clock pin of every register
and every SRAM clock pin (7,230 of ``clk``, 258 of ``hclk``, 62 of ``tck``)
with its early and late arrival on both edges, the falling edge less its
edge time, the clock gates and buffers on its path and its leaf driver. An
optional last part of the same session drops the derates and adds the
nominal arrivals.
``scripts/clock_branches.py`` groups the lines. The same was run at typ and
fast (``CLOCK_CORNER=typ``, ``fast``).

The figures agree with the own clock check of run 23 to the ps at every
corner, with and without the derates. The check counts the SRAM pins on the
rising edge only. Their falling edge (down to 2.032 ns) stays inside the
flops' range, so it does not change the result.

Overall
-------

.. list-table::
   :header-rows: 1

   * - corner, edge
     - with derates (ns)
     - skew
     - without derates (ns)
     - skew
     - derates' share
   * - slow, rise
     - 2.010 to 2.523
     - 0.514
     - 2.115 to 2.403
     - 0.288
     - 0.226
   * - slow, fall
     - 1.958 to 2.546
     - 0.587
     - 2.061 to 2.424
     - 0.363
     - 0.224
   * - typ, both edges
     - 1.265 to 1.647
     - 0.382
     - 1.332 to 1.569
     - 0.237
     - 0.145
   * - fast, both edges
     - 0.877 to 1.126
     - 0.249
     - 0.923 to 1.072
     - 0.149
     - 0.100

At slow and typ both ends of the skew are set on the falling edge by the
same pair, with and without the derates:

.. list-table::
   :header-rows: 1

   * - end
     - sink
     - slow, derates (ns)
     - no derates
     - gates
     - buffers / inverters
   * - earliest
     - ``u_regs.cfg_thresh[11]`` (ungated)
     - 1.958
     - 2.061
     - 0
     - 13 / 10
   * - latest
     - ``u_ring.buffer_data_0[40]`` (behind ``u_ring.u_gate_entry_0``)
     - 2.546
     - 2.424
     - 1
     - 10 / 14

At fast the latest sink is lane 3's store read register
(``g_lane[3].u_lane.u_store.a_dout[30]``, 1.126 ns, rising edge).

Spread at slow
--------------

Earliest and latest are over both edges with the derates. The spread without
derates is given beside them.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - earliest
     - latest
     - spread
     - no derates
   * - 0 clock gates
     - 181
     - 1.958
     - 2.416
     - 0.458
     - 0.240
   * - 1 clock gate
     - 4,820
     - 2.006
     - 2.546
     - 0.540
     - 0.313
   * - 2 clock gates
     - 2,229
     - 2.060
     - 2.523
     - 0.463
     - 0.235
   * - ``u_regs``
     - 144
     - 1.958
     - 2.465
     - 0.506
     - 0.286
   * - ``u_ring``
     - 826
     - 2.035
     - 2.546
     - 0.510
     - 0.282
   * - ``u_fifo``
     - 163
     - 2.006
     - 2.377
     - 0.371
     - 0.152
   * - ``u_score``
     - 831
     - 2.026
     - 2.382
     - 0.356
     - 0.135
   * - ``u_seq``
     - 791
     - 2.038
     - 2.450
     - 0.412
     - 0.188
   * - ``u_rot``
     - 1,178
     - 2.080
     - 2.442
     - 0.362
     - 0.136
   * - ``u_tlib``
     - 100
     - 2.135
     - 2.450
     - 0.315
     - 0.086
   * - ``g_lane[0]`` to ``g_lane[3]``
     - 782 to 784 each
     - 2.060 to 2.122
     - 2.420 to 2.523
     - 0.360 to 0.458
     - 0.136 to 0.229
   * - SRAM clock pins (30)
     - 30
     - 2.032 (FIFO)
     - 2.420 (lane 2)
     - 0.388
     - 0.166

The reset synchronizers and the MBIST controller lie between 2.026 and
2.369 ns. By Manhattan distance from the ``clk`` port, every 250 um bin from
250 to 2,250 um spreads over 0.42 to 0.57 ns. The earliest and the latest
sink are both 750 to 1,500 um from the port, so the skew does not follow
distance.

On the rising edge the leaf drivers' inputs are reached from 2.076 to
2.431 ns (late, with derates) and the sinks from 2.221 to 2.523 ns. The last
stage takes 0.056 to 0.235 ns (median 0.146) and narrows the spread rather
than widening it. The imbalance is built above the leaves.

Causes
------

- The derates' share is 5% of the sum of the two extreme insertion delays
  (0.05 x (2.061 + 2.424) = 0.224 ns). It follows the insertion delay, not
  the balance of the tree. With derates the skew is
  ``0.1 Lmax + 0.95 S``, with ``Lmax`` the latest nominal arrival and ``S``
  the nominal spread. At ``Lmax`` = 2.424 ns a skew of 0.45 ns needs ``S``
  of at most 0.219 ns, against 0.363 ns now. Each 0.1 ns of insertion
  removed gives back only 0.01 ns.
- The falling edge adds 0.075 ns of nominal spread to the rising edge's
  0.288 ns. At the same sink, the falling edge arrives between 0.117 ns
  earlier and 0.085 ns later than the rising one. Its paths pass 10 to 28
  inverters, and the mix of inverters and buffers differs from branch to
  branch. The earliest flops are early on the falling edge (nominal fall
  2.061, rise 2.115 ns) and the latest are late on it (fall 2.424, rise
  2.341 ns).
- Early branches: the register block's ungated configuration flops
  (``cfg_thresh``, ``cfg_diag``, ``cfg_ten``, ``cfg_guard``, ``cfg_window``)
  and the FIFO unit behind ``u_gate_fifo``. The FIFO unit's falling edge is
  0.08 ns ahead of its rising edge.
- Late branches: the ring's two input buffer entries behind
  ``u_ring.u_gate_entry_0`` and ``_1`` (their leaf drivers' inputs are
  already at 2.33 to 2.37 ns), lane 3's store read register and vector head, and
  one or two register file rows in each of lanes 1 and 2.

To reach 0.45 ns with derates at slow, the window of 0.45 ns that takes
0.069 ns off each end (2.027 to 2.477 ns) leaves these sinks outside:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks outside
     - move
   * - ``u_regs`` configuration flops, ungated
     - 32
     - 0.069 ns later
   * - ``u_fifo`` behind ``u_gate_fifo``
     - 75
     - 0.021 ns later
   * - ``u_score``, ``u_mbist_wake``
     - 9
     - 0.001 ns later
   * - ``u_ring`` input buffer entries
     - 101
     - 0.069 ns earlier
   * - lane 3 store read register and vector head
     - 31
     - 0.046 ns earlier
   * - lanes 1 and 2 register file rows
     - 48 and 38
     - 0.015 and 0.022 ns earlier

Holding the earliest sink where it is instead moves 2,344 late sinks, the
ring entries by 0.137 ns and lane 3 by 0.115 ns. Holding the latest moves
the register block's early flops 0.137 ns, the FIFO unit 0.090 ns and 672
of the score unit's 831 flops 0.069 ns later. In the balanced window about
330 sinks in six branches stand between 0.587 and 0.45 ns. Neither edge
meets 0.45 ns alone, since the rising edge is at 0.514 ns, so the nominal
spread of both edges has to come down to about 0.22 ns.

Not done
--------

The stage-by-stage source of the edge difference (which inverter or gate
levels lose it) was not traced. The moves above are read from the arrivals
and were not tried on a layout. The report part of ``scripts/clock_sinks.tcl``
was run after loading the DEF and SPEF in one session and gave the same lines
as the standalone run. It was not run inside the router's own flow.
