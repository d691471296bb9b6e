Exact record timing and the mutant bar (20)
===========================================

Release 1.1's bench left one check open: mutants, 25 of 30 over all modules
against 26. One of the five survivors was visible at the record port. With
``last_go_fresh`` stuck at 1 a line's first record comes 8 cycles late, and
the bench let it through, because it timed lines against a lane model that
left out the sequencer, the score compare, the record write and the FIFO,
with allowances of 64, 256 and 384 cycles.

Schedule model
--------------

``model/pipeline.py`` (with ``model/rotation.py``) now runs every stage from
the input port to the output port cycle by cycle, with each unit's control as
built and no arithmetic. The specification's Record timing section gives the
stages and their cycles. Before it was used, each unit model was compared
cycle by cycle with event traces of the RTL from a scratch copy of the bench
that prints internal signals (lane issues and pivots, sequencer accepts,
loads and go, rotation unit broadcasts and diagonals, score results, FIFO
writes). The copy is not kept, because a bench may not reach inside the
design.

.. list-table::
   :header-rows: 1

   * - unit model
     - runs compared
     - events
     - mismatches
   * - lanes, driven by the traced sequencer and rotation outputs
     - workload, swap, lines
     - every element issue, pivot, vector write and pixel done
     - 0
   * - sequencer, ring input and lanes, driven by the traced rotation outputs
     - workload, swap
     - every accept, load request, go, FIFO write and lane event
     - 0
   * - rotation and score units, driven by the traced pivots, go and ready
     - workload, swap, lines, step, zeros, half_rate
     - every broadcast, diagonal and result
     - 0

The lines run was left out of the sequencer comparison because its aborted
line has a beat count that is no multiple of eight, and the model leaves out
aborts. In the bursts run the rotation model differs once, after a core
reset, which the model leaves out as well.

``python3 model/pipeline.py --timing tests/cases/timing.hex --records
tests/cases/records.hex`` (30 s) prints the same figures for ``N`` = 64,
``G`` = 8 and ``N`` = 6, ``G`` = 1::

    N 64 G 8  idle               2279
    N 64 G 8  steady             1776
    N 64 G 8  steady_last        1774
    N 64 G 8  line_start         2207
    N 64 G 8  line_lead            72
    N 64 G 8  steady_lead          66
    N 64 G 8  idle_alone         2277
    N 64 G 8  idle_next_lag       452
    N 64 G 8  line_next_lag       380
    N 64 G 8  line_start_alone   2205

With ``--no-fresh-wait`` the line start becomes 2,215 (2,213 for a line of
one pixel). A steady interval that differs between pixels stops the model
(seen once with ``single([1776, 1777], "steady")``: "steady differs between
pixels: [1776, 1777]").

Testbench
---------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - now
   * - steady interval, result to result
     - 1,731 to 1,795 at the first records, pixels 77 to 99 of the workload
     - exactly 1,776 (1,774 before a line's last pixel), every full-window
       pair in time, in every run
   * - line start behind a line
     - 2,001 to 2,257 from the end record
     - exactly 2,207 result to result (2,205 for a line of one pixel)
   * - line at an idle block
     - 2,005 to 2,389 from the bench's arrival cycle
     - exactly 2,279 from the last beat's handshake (2,277 with no pixel
       behind)
   * - each record's offset from its pixel's result
     - not checked
     - exactly the model's table, for every pixel with the sink ready and no
       clamp
   * - timing files
     - three figures must exist
     - ten figures and 32 patterns must exist, offsets on exactly the written
       steps and rising
   * - runs that must time something
     - workload
     - every run with the sink ready; workload and swap every line, the
       workload every pixel and interval

Exact timing is checked in workload (100 pixels, 401 records, 25 steady
intervals and one before a last pixel, one idle line), swap (26 pixels, two
line starts, one idle line), half_rate, mbist, the three reset runs, and
zeros. Bursts, lines, step and idle time nothing exactly (stalled sink, an
aborted line, clamps), and keep the record compare and the cycle bounds.
All 12 runs pass in the simulator. The sign-off bench check passes, 17 of
17 items, in 50 s with the build.

``make timing-case-fault`` runs the swap run on a copy of ``rtl/seq.v`` with
``last_go_fresh`` stuck at 1::

    BENCH FAIL: line 1 start after the last pixel of line 0: 2215 cycles, expected 2207 (at 494364.1 ns, clk cycle 65757)
    BENCH FAIL: line 2 start after the last pixel of line 1: 2215 cycles, expected 2207 (at 494364.1 ns, clk cycle 65757)
    timing case failed on the mutant

The other new checks were each run once on a damaged copy of a timing file,
in an exported tree of commit 90d7245, with the workload run:

.. list-table::
   :header-rows: 1

   * - damage
     - first message
   * - steady figure 1,775 for 1,776
     - ``BENCH FAIL: line 0 pixel 74 after pixel 73: 1776 cycles, expected 1775``
   * - idle figure 2,280 for 2,279
     - ``BENCH FAIL: line 0 from the last beat of its pixel 0 at an idle block: 2279 cycles, expected 2280``
   * - pattern 0f, slot 1 offset 11 for 10
     - ``BENCH FAIL: line 0 pixel 0: record 2 (detection pixel 0 slot 1 half 1 partial 1) 10 cycles after the result, expected 11``
   * - timing file cut after its seventh figure
     - ``BENCH FAIL: tests/cases/timing.hex: fewer than 10 figures``

Each of these runs ended with exit status 1.

Mutants
-------

``signoff run signoff/ace.toml --only lock,design,bench,mutants,coverage``
on the sources of commit 3390e8f, with the mutant row still in ``tb/pending``::

    PASS  bench        17 of 17 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 56 s
    FAIL  mutants      2 of 3 items passed, 273 s
            fail pending/*: nothing fails under the pending row ace:mutants: remove the row

The draws catch 26 of 30 over all modules and 16 of 20 in control logic, so
the mutant row left ``tb/pending``. Mutant 30, ``last_go_fresh`` stuck at 1,
is caught, by the fabric reset run. The eight survivors are 14, 17, 27 and 31
over all modules and 90, 93, 103 and 107 in control logic, and the
specification's Status section gives each one's reason.

Not checked
-----------

- The model leaves out clamps with their rebuilds, line aborts and resets,
  and the bench times no line with a clamp exactly.
- The model runs four lanes only, as built.
- A pixel that writes no record has no result cycle at the port, so a pair
  whose pixel two ahead writes none is not timed (one pair in swap, four in
  each of the fabric and tap reset runs).
