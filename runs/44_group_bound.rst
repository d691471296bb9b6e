=========================================
Layouts with the group bound (44)
=========================================

Release 1.4's sources with a bound of 1.5 ns on every path into the first
stages of the three group synchronizers (commit c0ac66f), and then on the
paths from ``rst_n`` into both reset synchronizers too (commit 4455c66),
laid out in the working build at eight threads (``make final``), each judged
by ``signoff run --only timing`` and the own clock and group checks. Four
layouts were made. The fourth is release 1.4.1's.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at slow / hold at fast
     - clock-pin slew
     - skew, slow, derates
   * - 44a: bound read by synthesis, placement and repair
     - +0.185 / +0.059 ns
     - FAIL, 178.34 ps at typical on one pin
     - not measured
   * - 44b: as 44a, lone leaf buffers moved beside their sinks
     - +0.149 / +0.077 ns
     - PASS
     - 0.533 ns
   * - 44c: bound left out of synthesis only
     - +0.160 / +0.081 ns
     - PASS
     - 0.477 ns
   * - 44d: as 44c, with the reset synchronizers bounded
     - +0.591 / +0.0415 ns
     - PASS
     - 0.448 ns

With the bound in its reading, synthesis gave a netlist that differs from
release 1.4's throughout, although the bound touches only wires from a
register of one domain to a first stage of another. In 44a the tree builder
left a leaf buffer driving one lane register from 355 um away
(``g_lane[0].u_lane.diag_address[0]``, its leaf wire 0.176 pF), and sign-off
failed that pin::

    fail slew/func/typ_1p20V_25C: 178.34 ps (at most 150), g_lane[0].u_lane.diag_address[0]$_DFF_P_/CLK; 1 of 7546 pins over

44b moved every leaf buffer with a single sink more than 100 um away beside
that sink, in the repair after the tree (three buffers). The slew passed,
but setup fell 1 ps under the bar of +0.15 ns and the skew with derates rose
to 0.533 ns, with lane 3's SRAM clock pins the latest sinks at 2.236 ns. The
step was not kept.

44c gives synthesis the constraints without the bound, since it has no logic
to map on those wires, and keeps it in the constraints that placement, the
tree's repair and the routing repairs read. Its synthesized netlist is
release 1.4's byte for byte, and the final DEF has SHA-256
``f168432655f7f359...`` (views commit 4254847)::

    figures: period_ns=7.518 setup_slack_ns=0.15956 hold_slack_ns=0.081253 ... exceptions=20 excepted_endpoints=8831 max_delays_ns=9 multicycles=3
    CHECK clock PASS clk_insertion_ns 2.092 clk_skew_ns 0.477 typ_insertion_ns 1.431 typ_skew_ns 0.377 fast_insertion_ns 1.047 fast_skew_ns 0.318

The skew misses release 1.3's target of 0.45 ns by 27 ps. Its latest sinks
are ring bank 4's SRAM clock pins (2.092 ns, behind the delay buffer that
the repair puts ahead of every SRAM clock pin) and its earliest the falling
edges at lane 2's store registers (1.615 ns). Release 1.4's layout had
0.439 ns and setup +0.598 ns.

The two reset synchronizers sample ``rst_n`` apart, and the crossing bound
of 7.5 ns let them see it up to two edges apart, against design review
row 46's reasoning. 44d gives both first stages the group bound from the
pin (0.44 and 0.95 ns in 44c). Its synthesized netlist is again release
1.4's, and its final DEF has SHA-256 ``bbbaf8bda6e3295b...``::

    figures: period_ns=7.518 setup_slack_ns=0.59123 hold_slack_ns=0.041515 ... exceptions=21 excepted_endpoints=8834 max_delays_ns=9 multicycles=3
    CHECK clock PASS clk_insertion_ns 2.029 clk_skew_ns 0.448 typ_insertion_ns 1.348 typ_skew_ns 0.307 fast_insertion_ns 0.971 fast_skew_ns 0.243

Its worst hold is in shift at fast, from ``rst_n``, a test input there with
a hold budget of 0, to ``u_clk_reset``'s first stage, now 0.1 ns from the
pin::

    0.8383   data required time
   -0.8798   data arrival time
    0.0415   slack (MET)

The flow's constraints are the functional mode's, which cut the hold of
``rst_n``, so no repair saw the path. The hold bar of +0.045 ns is missed by
3.5 ps, which stands in ``tb/pending``. 44d is kept: its setup and skew are
release 1.4's, where 44c missed the skew target by 27 ps.

Group check
-----------

``make check-groups`` on release 1.4's final DEF with the new constraints
passed in four modes at slow and fast. The widest group was
``u_regs.u_sync_to_hclk`` with its bits resolving within 0.744 ns of each
other at slow, and every first-stage path met the bound with at least
0.68 ns to spare. ``make check-groups-fault`` on the same layout failed as
intended on both damaged inputs::

    FAULT func slow: u_regs.u_sync_to_clk.u_sync.meta[0]$_DFF_PP0_/D is bounded by 7.5000 ns, not by the group bound 1.5 ns
    FAULT func slow: u_regs.u_sync_to_clk spans 20.355 ns, which with 0.28 ns of clock uncertainty is not below the clk period of 7.518 ns

On layout 44c the check passed in every mode and corner, with the widest
group ``u_regs.u_sync_to_clk`` at 0.768 ns at slow, and on its placed DEF
with estimated wires, as CI runs it, at 0.501 ns. On 44d, with the reset
synchronizers as a group of their own in func and bist, the widest group is
``rst_n`` at 1.040 ns at slow (0.984 ns on the placed DEF). On 44d's shorter
wire, 10,000 times the resistance left ``u_regs.u_sync_to_clk`` at 6.313 ns,
inside the period, so the fault run now multiplies it by 100,000 (55.393
ns, FAULT). On the placed DEF the constraints' fault failed as intended,
and on the routed one both did.

Directed figures
----------------

``make directed-figures DIRECTED_PHASE_STEPS=32`` with every synchronizer
input delayed by ``DIRECTED_DELAY`` (hclk cycles of the data phase, the
last of which has ``hreadyout`` high):

.. list-table::
   :header-rows: 1

   * - delay each way
     - even word after a register write
     - odd word at an idle block
   * - 0
     - 9 to 9
     - 7 to 8
   * - 2.2 ns
     - 9 to 9
     - 8 to 8
   * - 4.9 ns
     - 9 to 9
     - 8 to 8
   * - 5.0 ns
     - 9 to 10
     - 8 to 8

``make directed-line-margin`` over 4,046 lines a set, with the request and
acknowledge resolving one edge late ('late'). A line whose first beat
comes more than the largest gap below after the end of the write always
takes the new threshold:

.. list-table::
   :header-rows: 1

   * - set, delay
     - largest gap at which a line took another threshold
   * - plain, 0
     - 54.855 ns (2.743 ``hclk`` cycles)
   * - plain, 2.2 ns
     - 57.039 ns (2.852)
   * - late, 0
     - 82.353 ns (4.118)
   * - late, 2.2 ns
     - 99.929 ns (4.996)

The margin of 5 cycles (100 ns) therefore holds with 2.2 ns of one-way
delay, by 0.07 ns. ``make
directed-skew`` failed all five runs with a bit two edges late as expected
(for example "configuration taken 1 times while hresetn was low" and "CLAMP
reads 0 after hresetn" with ``hclk_up`` two ``clk`` edges late), and ``make
directed-skew-fault`` showed its verdict reporting every run as a miss on
runs that pass.
