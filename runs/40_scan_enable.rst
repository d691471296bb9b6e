=================================
Scan enable timed in shift (40)
=================================

Every sign-off mode held ``scan_en`` by case analysis (1 in shift, 0 in the
others), so its 20 ns input budget and its paths to each scan flop's
``SCE``, to the clock gates' test enables and to the scan output gates were
timed in no mode. The flow's SDC kept it free for hold repair and dropped
its setup.

The work ran in an experiment tree on release 1.3's RTL and layout, and was
judged with ``signoff run --only sdc,constrained,exceptions,slack`` and then
``electrical,clocks``.

What showed once shift left ``scan_en`` free
--------------------------------------------

- The TAP's 13 clock gates on ``tck`` took ``scan_en`` as their test enable,
  although no TAP flop is scanned, which made ``scan_en`` an asynchronous
  input of ``tck``. With its 20 ns input delay no 7.5 ns crossing bound can
  hold it (about -23 ns). These gates now keep their tie
  (``flow/scan_swap.tcl``), and 128 gates on ``clk`` and ``hclk`` take
  ``scan_en``.
- ``scan_en`` has a budget on ``clk`` and on ``hclk``, so the timer also
  paired each budget with the other clock's flops, at about -27 ns under the
  crossing bound. False paths on those pairs removed the bound that sign-off's
  ``constrained`` check requires ("no bound"). Shift now takes ``clk`` and
  ``hclk`` as the tester's one 40 ns clock in phase (``tester_clock``), with
  their hold still cut. The other modes keep the 7.5 ns bound.
- ``scan_en`` to ``scan_out`` runs from a 20 ns input to a 20 ns output in a
  40 ns cycle, -1.12 ns as a one-cycle path. It gets two cycles, because the
  tester strobes ``scan_out`` only in a cycle that began with ``scan_en`` at
  its new value. The scan shift bench asserts that rule at every strobe, and
  the own scan check fails on a run that strobes early::

      SCAN ERROR scan_out strobed at 46300.0 ns, 19.0 ns after scan_en changed in the same cycle
      FAULT 1 of 1028 strobes of scan_out came in the cycle in which scan_en changed

- The flow had never seen ``scan_en``'s setup, and its tree was 35 levels of
  small buffers and inverters, 13 ns at slow. The flow's SDC now bounds it
  by five ``clk`` cycles less its input delay (17.6 ns) and two ``hclk``
  cycles, and the tree came out at about 5 ns.

Result on the experiment layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in shift
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - scan flop and clock gate test enables, ``clk``
     - +14.553 ns
     - +1.159 ns
     - +17.645 ns
     - +0.446 ns
   * - the same, ``hclk``
     - +15.890 ns
     - +1.230 ns
     - +18.137 ns
     - +0.474 ns
   * - ``scan_out``, with the two cycles
     - +38.880 ns
     - +0.519 ns
     - +39.412 ns
     - +0.184 ns

sdc, constrained, exceptions, slack, electrical and clocks passed, and the
functional setup rose from +0.390 to +0.472 ns. On that layout the removal
check from ``rst_n`` to release 1.3's reset synchronizer read +0.042 ns in
shift at fast. The new synchronizer samples ``rst_n`` as data, so the path no
longer exists in release 1.4.

The scan shift bench now also holds ``scan_en`` low for three cycles with the
clocks stopped halfway through the flush: all 16 scan output bits strobed
then read 0, and the chains still match. A netlist copy with the output
gates' ``scan_en`` input tied to 1 failed that part by hand ("4 scan output
bits were not 0 while scan_en was low"). No make target runs that copy.
