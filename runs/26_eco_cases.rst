=====================================
Release 1.2.1 cases on both RTLs (26)
=====================================

The bench patch of release 1.2.1 (``eco/1.2.1/bench.patch``) adds three
cases to existing runs, so the bench keeps its twelve runs. The run
``swap`` sweeps a CTRL.LIB write-back against a line start over 31 offsets,
the run ``resets`` with ``+reset=fabric`` sweeps the end of ``hresetn``
alone over 33 offsets, and the run ``mbist`` queues a second MBIST run by
taking start low and high again during the first and reads MBIST_STATUS
between the two runs and after the second. The expected IDCODE becomes
``32'h2ACE0001``.

``make eco-cases ECO=1.2.1`` on commit 53226a7 applies the patches to two
copies and runs sign-off's design and bench checks on each: both patches
(the patched RTL), and the bench patch alone on release 1.2's RTL with every
run told to expect 1.2's IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - release 1.2 RTL
     - patched RTL
   * - ``swap`` with the write-back race
     - FAIL
     - PASS
   * - ``mbist`` with the queued run
     - FAIL
     - PASS
   * - ``resets``, ``hresetn`` race
     - FAIL
     - PASS
   * - the other nine runs
     - PASS
     - PASS
   * - simulated time of all runs
     - 14.0 s
     - 21.4 s

The failures on release 1.2's RTL are the two defects::

    BENCH FAIL: library race, CTRL.LIB written back 8.9 ns after the first beat of
      the line: the line gave 3 records, the reference model 4 for half 1
    BENCH FAIL: MBIST restart: status 0x0093 6146 cycles after the start, after the
      first run ended; done must read 0 while the run queued by start rising again
      in the first run goes on
    BENCH FAIL: library race, hresetn released -12.8 ns after the first beat of the
      line: the line gave 3 records, the reference model 4 for half 1

In the write-back sweep the target pair got OKAY into half 1 at offsets from
+8.9 ns to about +70 ns after the line's first beat, while that line read
half 1. ``scripts/eco_cases.py`` then requires exactly the three runs of
``eco/1.2.1/cases.txt`` to fail on 1.2's RTL with these lines and every run
to pass on the patched RTL, and it fails when it is given the frozen run in
place of the patched one (``make eco-cases-fault``).

Weaknesses of the cases, as written: near the line start either half is
accepted, so a design that always takes one side inside that zone would
pass; offsets outside the dense part of each sweep are about 30 ns apart;
PENDING is read after each pair is answered and after the line, not in
between; and the queued MBIST run is told from the first by done and by its
length alone, since both runs fall in one BIST session with the same planted
faults.
