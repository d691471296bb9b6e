===================================
Record run of the spare layout (23)
===================================

``make signoff RECORD=1`` on a clean checkout of commit 1a177e4, in an empty
build folder, at eight threads, since the placed cells move with the
spares. The final DEF has the SHA-256 of the working build's third layout
of run 22 (``092415a1...``), and the synthesized netlist is release 1.1's
(``871dc394...``). The whole run took 97 minutes: 2 for the layout, 57 for
the sign-off command, most of it the DRC deck's extra rules on one core
each, and 38 for the own checks.

Verdict::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  bench        17 of 17 items passed, 79 s
    PASS  power        5 of 5 items passed, 420 s
    PASS  slack        84 of 84 items passed, 431 s
    PASS  lvs          13 of 13 items passed, 763 s
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  ir           2 of 2 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 3442 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ace: 30 passed; not applicable: frozen, levels, faults, record

The lines above are a selection; all 30 checks passed, with the spares'
clock pins on their ties and no entry for them in the configuration. The
rebuilt check held the ten committed views, the spare table among them,
equal to the rebuilt ones. Mutants: 26 of 30 and 16 of 20, with run 21's
eight survivors. DRC found 0 violations; density was not checked.

The run wrote its figures to ``runs/signoff.csv``, which is committed.
Against run 18's record (release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 18)
     - spare layout (run 23)
   * - setup slack at slow (ns)
     - +0.217
     - +0.275
   * - hold slack at fast (ns)
     - +0.049
     - +0.074
   * - cell area (um2), spares included
     - 1,032,010
     - 1,057,430
   * - placed cells (sign-off's count, spares included)
     - 66,016
     - 67,316
   * - workload power, sign-off (mW)
     - 66.9
     - 67.9
   * - wire length (m)
     - 4.342
     - 4.390
   * - static IR drop, VDD and VSS
     - 0.57%, 0.52%
     - 0.59%, 0.52%

The own checks ran after it on the same layout, and all eight passed::

    CHECK scan PASS chains 8 flops 7458 longest 1029
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2
    CHECK clock PASS clk_insertion_ns 2.546 clk_skew_ns 0.587 typ_insertion_ns 1.647 typ_skew_ns 0.382 fast_insertion_ns 1.126 fast_skew_ns 0.249
    CHECK gating PASS gated_pct 97.0 (7295 of 7520 flops)
    CHECK power PASS full_mw 72.00 idle_cells_pct 5.0 half_rate_pct 52.4
    CHECK utilization PASS utilization_pct 51.91
    CHECK spares PASS clusters 80 spares 1840 worst 141.6 um
    8 passed, 0 failed

Standard-cell power at full load is 58.3 mW at typical (13.7 mW of SRAMs,
72.0 mW in all), against 57.3 mW in release 1.1 and the bar of 63.5 mW.
Clock skew with derates at slow is 0.587 ns, 13 ps under the 0.6 ns limit
and 26 ps more than in release 1.1, the smallest margin of the layout.
``make signoff`` ended with status 0.
