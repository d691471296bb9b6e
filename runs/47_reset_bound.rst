=========================================
Layouts with the reset bound (47)
=========================================

Release 1.4's sources with release 1.4.1's constraints and a bound of 4.0 ns
on each reset's path to the reset pins of the flops whose bits cross in a
group, laid out in the working build at eight threads (``make final``) and
judged by ``signoff run --only timing``, the own clock check and the own
group check, whose extension to the changes that resets launch was tried on
release 1.4.1's layout first.

Release 1.4.1's layout
----------------------

Release 1.4.1's final DEF (SHA-256 ``bbbaf8bda6e3295b...``) with its own
extraction, timed by the extended group check with the new constraints, at
slow in func:

.. list-table::
   :header-rows: 1

   * - reset
     - flops behind the group
     - reset pins reached after the reset's start
     - bits of the change resolve within
   * - ``hresetn``
     - ``hclk_up``, ``config_req``, ``target_req``, ``core_down_seen``
     - 1.250 to 1.447 ns
     - 2.154 ns of 7.518 ns
   * - core reset, from ``u_core_reset``'s clock edge
     - the eight flops behind ``u_regs.u_sync_to_hclk``
     - 2.275 to 3.552 ns (slack 0.12 ns against 4.0 ns)
     - 4.083 ns of 20 ns
   * - ``trst_n``
     - ``u_tap.control[2:0]``
     - 0.146 to 0.147 ns
     - 1.113 ns of 7.518 ns

The spans count from the reset's start to the latest bit, against each
first stage's own clock arrival, and take the earliest bit at the start.
With release 1.4.1's constraints, that is without the reset bound, the
check failed 16 times at func slow (``the constraints set no reset bound``,
and each of the fifteen reset pins ``bounded ... by none ns (check)``). With
the wire into ``config_req``'s reset pin made slow by a factor of 100,000
it failed with::

    FAULT func slow: u_regs.config_req$_DFFE_PN0P_/RESET_B is reached 160.061 ns after hresetn starts, beyond the reset bound 4.0 ns
    FAULT func slow: u_regs.u_sync_to_clk reset hresetn spans 217.455 ns, which with 0.28 ns of clock uncertainty is not below the clk period of 7.518 ns

The first check script stopped with a segmentation fault: a path search
frees the path ends of the search before, and a pin's arrival can start a
search. The script now reads every path end out before it asks anything
else.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - constraints
     - sign-off timing
     - final DEF
   * - 47a
     - all three bounds in the mode constraints, ``hresetn``'s and
       ``trst_n``'s as ``budget + 4.0`` ns from the pin
     - slack, clocks, constrained and exceptions pass; sdc fails:
       ``set_max_delay: 24 (at most 7.5)`` in every mode
     - ``5312935a0d0c6f7e...``
   * - 47b
     - the core reset's bound in the mode constraints, ``hresetn``'s and
       ``trst_n``'s in the flow's constraints
     - PASS, sdc 44 of 44
     - ``5312935a0d0c6f7e...``, 47a's byte for byte

A maximum delay from a block pin counts the pin's input delay, so a bound
of 4.0 ns after ``hresetn``'s budget of 9 ns is written as 13 ns, and after
``trst_n``'s 20 ns as 24 ns, over the 7.5 ns that sign-off's limits allow
any maximum delay. The flow reads the same bounds in 47a and 47b, and the
layout is the same. Sign-off timing of 47b::

    PASS  slack        84 of 84 items passed, 171 s
    PASS  clocks       44 of 44 items passed, 359 s
    PASS  constrained  33 of 33 items passed, 359 s
    PASS  sdc          44 of 44 items passed, 360 s
    figures: period_ns=7.518 setup_slack_ns=0.51437 hold_slack_ns=0.051523 timed_endpoints=78994 exceptions=22 excepted_endpoints=8850 max_delays_ns=13 multicycles=3

The worst hold path is the one that release 1.4.1 missed the revision bar
on, ``rst_n`` to ``u_clk_reset``'s first stage in shift at fast, now
+0.0515 ns against the bar of +0.045 ns. The own checks on the
same layout::

    CHECK clock PASS clk_insertion_ns 2.025 clk_skew_ns 0.431 typ_insertion_ns 1.361 typ_skew_ns 0.326 fast_insertion_ns 0.978 fast_skew_ns 0.267
    CHECK groups PASS widest group rst_n 1.056 ns of 7.518 ns (func slow); widest reset change hresetn into u_regs.u_sync_to_clk 1.376 ns of 7.518 ns (func slow)

Placement and repair shortened the bounded paths: at slow in the flow's
constraints ``hresetn`` reaches its four reset pins 0.456 ns after its
budget, ``trst_n`` its three within 0.264 ns, and the core reset its eight
within 1.310 to 1.939 ns of its clock edge. Synthesis read the constraints
without the bound, and its netlist is release 1.4's byte for byte
(SHA-256 ``cda297574083570c...``). On the placed layout with estimated
wires, as in CI, the group check passed (widest reset change 1.936 ns, at
func slow) and its fault runs without the slow wires failed as expected.
