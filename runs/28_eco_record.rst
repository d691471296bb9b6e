=============================
Release 1.2.1 record run (28)
=============================

The first whole run of release 1.2.1's sign-off configuration,
``eco/1.2.1/signoff.toml``, on a clean checkout of commit dea217c in an
empty build folder: ``make signoff-eco ECO=1.2.1 RECORD=1
SIGNOFF_THREADS=8``. The make built release 1.2 from the frozen sources
(synthesis to GDS, 8 minutes), with a final DEF byte for byte release 1.2's
(SHA-256 092415a1...), applied the ECO (a DEF byte for byte run 27's,
SHA-256 900d8369...), wrote the ECO's views, patched the sources and
synthesized them, then ran sign-off with ``--record`` and the own checks on
the ECO's layout. Sign-off took 76 minutes and ended with the DRC deck,
whose extra rules run on one core::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        84 of 84 items passed, 297 s
    PASS  frozen       9 of 9 items passed, 303 s
    PASS  gatesim      24 of 24 items passed, 964 s
    PASS  lvs          13 of 13 items passed, 1063 s
    PASS  rtl          7 of 7 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 4534 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ace_1.2.1: 31 passed; not applicable: levels, faults, record

The rebuilt check held the ten committed views of ``eco/1.2.1/views``
equal to the rebuilt ones. The frozen check and the goals give 0 cells
added, removed, resized and moved and 44 nets rerouted against release
1.2's DEF, with the base layers, placement, pins, pin order and outline and
TopVia1 to TopMetal2 unchanged. The gate simulation ran the patched bench,
the new cases included, on the synthesized patched RTL and on the ECO's
netlist from three random starts and from all ones. Mutants of the patched
RTL: 26 of 30 caught (bar 26) and 16 of 20 in control logic (bar 14), with
the eight survivors of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 23)
     - release 1.2.1 (run 28)
   * - setup at slow / hold at fast
     - +0.275 / +0.074 ns
     - +0.275 / +0.074 ns
   * - static IR drop at full load, VDD / VSS
     - 0.59% / 0.52%
     - 0.59% / 0.52%
   * - synthesized cells (the patched RTL for 1.2.1)
     - 56,195
     - 56,264
   * - timed endpoints
     - 71,230
     - 71,254
   * - wire length
     - 4,390,340 um
     - 4,391,920 um
   * - sign-off power at the workload's activity
     - 67.86 mW
     - 67.86 mW

The synthesized count of the patched RTL is only the reference for
equivalence. The layout keeps release 1.2's 65,476 placed cells and 1,840
spares, 13 of them now used.

The own checks on the ECO's layout, which followed (``make checks`` with
the ECO's netlist, DEF, chain record, patch and patched sources, and the
queued MBIST run), all passed::

    CHECK scan PASS chains 8 flops 7460 longest 1029
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2, queued_start kept
    CHECK clock PASS clk_insertion_ns 2.546 clk_skew_ns 0.587 ...
    CHECK gating PASS gated_pct 97.0 (7295 of 7522 flops)
    CHECK power PASS full_mw 72.00 idle_cells_pct 5.0 half_rate_pct 52.5
    CHECK utilization PASS utilization_pct 51.91
    CHECK spares PASS clusters 80 spares 1840 worst 141.6 um used 13 free_clusters 78 free_worst 209.9 um
    8 passed, 0 failed

The MBIST check read IDCODE ``32'h2ACE0001`` through the TAP, the value it
took from the patched ``tap.v``, and the queued run read done 0 after the
first run and 1 with the planted fail bit after the second. The spare check
held the 13 used spares to the patch and the other 1,827 to their ties. The
whole make took 121 minutes. The figures were committed in
``runs/signoff.csv`` (commit 1f8b7ab).
