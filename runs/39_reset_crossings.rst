==================================================
Reset crossings and stream ports, first layout (39)
==================================================

Release 1.3 had four faults at a reset of one domain alone. Three of them
live in crossings and reset paths, where RTL simulation resolves every
synchronizer bit on the same edge and so shows nothing.

- An odd target word waiting at ``rst_n`` (or at the MBIST hold) could get
  OKAY with its pair never written, when the ``hclk`` synchronizer took the
  new ``target_ack`` one edge before the new ``core_up``.
- ``hresetn`` alone could make the core take the last snapshot again and
  clear CLAMP or PROTO a second time, when ``config_req`` crossed to ``clk``
  one edge before ``hclk_up``. A target pair could be written twice the same
  way.
- The MBIST enable, start and clear crossed twice, into the wake gate's
  synchronizer and into the controller's, and an update that changed the
  enable and the start together could start a run that the update never
  asked for.
- ``rst_n`` cleared the stream port registers asynchronously, so the 34
  outputs fell at untimed points of a cycle while the corrector and the
  packetizer run on.

Fix (commits a53e5f8 and 65ace58)
---------------------------------

- ``ace_sync_bus``, a two-flop synchronizer with a filter that passes a
  group only after two equal samples, for both register-block directions and
  for the MBIST controls, which now cross once, ahead of the controller's
  gate.
- ``ace_reset_sync`` samples its input, so the core enters reset at the
  second ``clk`` edge after ``rst_n`` falls. ``s_axis_tready`` and
  ``m_axis_tvalid`` are gated by ``rst_n | test_mode`` and fall with
  ``rst_n`` itself, which the held testbench's port rule needs (both low at
  every edge at which ``rst_n`` is low). ``m_axis_tdata`` has no
  asynchronous reset.
- IDCODE version 4.

Tests
-----

The directed simulations of ``tb/directed`` take a synchronizer model that
lets a chosen bit resolve one receiving edge late. ``make directed-fault``
on release 1.3's sources::

    FAIL target_reset: odd word waiting on a stalled library at rst_n (0.5 ns after hclk) answered OKAY with 0 library writes
    FAIL mbist_hold: odd word with the MBIST enable written -52.3 ns into its data phase answered OKAY with 0 library writes
    FAIL hclk_reset: configuration taken 1 times while hresetn was low (0.5 ns after hclk)
    FAIL hclk_reset: CLAMP reads 0 after hresetn
    FAIL mbist_update: MBIST_STATUS 0x0000 after enable 1 to 0 with start 0 to 1, 0x1003 before
    FAIL stream_reset: ... stream output changes away from clk edges, first m_axis_tdata to 0x0 0.100 ns after a clk edge

``make directed`` passes all four tests and their 16 runs on the new
sources, and sign-off's ``design`` and ``bench`` checks pass (17 of 17).

One fault showed on the way. With the reset asserted at a clock edge, the
core's state is unknown for the first two edges of a four-state simulation,
and the held testbench's swap run in the simulator (``make timing-case``)
failed 25 design assertions at 5.1 and 12.6 ns, before the reset had acted.
The assertions now run only while their block's ``rst_n`` is 1 (48b7ad5).

Layout
------

The sources laid out with release 1.3's flow in the working build. A partial
sign-off (crossings, structure, slack, clocks, electrical, sdc, constrained,
exceptions) passed on the layout of a53e5f8, and the own checks on that of
65ace58.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 36)
     - this layout
   * - setup at slow / hold at fast (sign-off)
     - +0.390 / +0.094 ns
     - +0.280 / +0.091 ns
   * - clock insertion / skew at slow, derates (own)
     - 2.173 / 0.485 ns
     - 2.022 / 0.507 ns
   * - standard-cell power at full load (own)
     - 62.2 mW
     - 60.3 mW (total 74.0 mW)
   * - idle / half rate
     - 4.7% / 52.8%
     - 5.1% / 52.7%
   * - flops behind clock gates
     - 97.0% (7,295 of 7,522)
     - 96.4% (7,276 of 7,546)
   * - utilization / spare reach
     - 51.96% / 140.7 um
     - 52.02% / 139.5 um
   * - scan chains
     - 7,460 flops
     - 7,484 flops

The layout has 24 flops more than release 1.3's, most of them the filters'
registers on ungated clocks, so the share of gated flops falls by 0.6
points. Crossings passes with 11 items.
The scan enable was not timed in any mode yet (run 40).
