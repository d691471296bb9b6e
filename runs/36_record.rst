==============================
Record run of release 1.3 (36)
==============================

``make signoff RECORD=1`` on a clean checkout of commit f5dd2d4, in an empty
build folder, at eight threads for the layout and twelve for the sign-off
command. The final DEF has the SHA-256 of run 34's kept layout
(``b1539c54abf1e8db...``), and synthesis gives 56,317 cells. The whole run
took 120 minutes. Most of it went to the DRC deck with the kit's extra rules
(75 minutes within the sign-off command) and to the own checks afterwards,
the power check's three netlist simulations most of them.

Verdict::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  bench        17 of 17 items passed, 104 s
    PASS  slack        84 of 84 items passed, 237 s
    PASS  gatesim      24 of 24 items passed, 527 s
    PASS  lvs          13 of 13 items passed, 926 s
    PASS  mutants      2 of 2 items passed, 933 s
    PASS  drc          3 of 3 items passed, 4483 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ace: 30 passed; not applicable: frozen, levels, faults, record

The lines above are a selection; all 30 checks passed. The rebuilt check
held the ten committed views, rebuilt from this layout, equal to the
rebuilt ones. Mutants: 26 of 30 and 16 of 20, with release 1.2's survivors.
DRC found 0 violations with the kit's extra rules; density was not checked.

Own checks after it (8 of 8)::

    CHECK clock PASS clk_insertion_ns 2.173 clk_skew_ns 0.485 typ_insertion_ns 1.454 typ_skew_ns 0.350 fast_insertion_ns 1.033 fast_skew_ns 0.278
    CHECK gating PASS gated_pct 97.0 (7295 of 7522 flops)
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2, queued_start kept
    CHECK power PASS full_mw 75.90 idle_cells_pct 4.7 half_rate_pct 52.8
    CHECK scan PASS chains 8 flops 7460 longest 1029
    CHECK spares PASS clusters 80 spares 1840 worst 140.7 um
    CHECK utilization PASS utilization_pct 51.96
    CHECK xprop PASS unknown_samples 0 outputs 14

``make check-faults`` then ran on the same build (three threads): every own
check failed on its damaged input, the queued MBIST run among them on the
netlist synthesized with release 1.2's defects.

Against release 1.2.1's record (run 28) and release 1.2's (run 23):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (run 28)
     - release 1.3 (run 36)
   * - setup slack at slow (ns)
     - +0.275
     - +0.390
   * - hold slack at fast (ns)
     - +0.074
     - +0.094
   * - clock insertion / skew at slow, derates, own check (ns)
     - 2.546 / 0.587
     - 2.173 / 0.485
   * - standard-cell power at full load, own check (mW)
     - 58.3
     - 62.2
   * - workload power, sign-off (mW)
     - 67.9
     - 71.7
   * - static IR drop, VDD / VSS
     - 0.59% / 0.52%
     - 0.64% / 0.57%
   * - cell area (um2), spares included
     - 1,057,430
     - 1,075,107
   * - wire length (m)
     - 4.390
     - 4.536
   * - placed cells, spares apart
     - 65,476
     - 65,007

The skew misses release 1.3's target of 0.45 ns and stands in
``tb/pending`` (runs 31 to 33 give the reason). Every other figure of
release 1.2.1 holds.
