==================================
Record run of release 1.4.2 (48)
==================================

``make signoff RECORD=1`` on a clean clone of commit 7724be8, with an empty
build folder: the layout to GDS and the hand-off views, then the sign-off
command with ``--record`` and the project's own checks on the same layout.
The final DEF has SHA-256 ``5312935a0d0c6f7e...``, layout 47b's, and
synthesis gives 56,491 cells, release 1.4's netlist byte for byte. The
rebuilt check held the ten committed views equal to the rebuilt ones.

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  crossings    13 of 13 items passed, 138 s
    PASS  slack        84 of 84 items passed, 250 s
    PASS  sdc          44 of 44 items passed, 399 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 3560 s
    SIGNOFF PASS ace: 30 passed; not applicable: frozen, levels, faults, record

Every check of the configuration passed, DRC with the kit's extra rules
among them. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1 (run 45)
     - release 1.4.2 (run 48)
   * - setup at slow / hold at fast, four modes
     - +0.591 / +0.0415 ns (shift)
     - +0.514 / +0.0515 ns (shift)
   * - hold at fast in func, bist and capture
     - +0.086 ns
     - +0.097 ns
   * - static IR drop, VDD / VSS
     - 0.61% / 0.55%
     - 0.61% / 0.56%
   * - sign-off power of the workload
     - 70.5 mW
     - 70.6 mW
   * - mutants over all modules / in control logic
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - wire length
     - 4.383 m
     - 4.418 m
   * - exceptions, excepted endpoints, longest bound
     - 21, 8,834, 7.5 ns
     - 22, 8,850, 7.5 ns

The new exception is the core reset's bound; the bounds from ``hresetn``
and ``trst_n`` stand in the flow's constraints, which sign-off does not
read. The worst hold is in shift at fast on the same path as in release
1.4.1, ``rst_n`` to ``u_clk_reset``'s first stage, and now meets the
revision's bar of +0.045 ns. The worst setup path runs from the FIFO's SRAM
to its output register in func and capture.

The own checks ran after the sign-off command on the same layout::

    CHECK scan PASS chains 8 flops 7484 longest 1030
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2, queued_start kept
    CHECK clock PASS clk_insertion_ns 2.025 clk_skew_ns 0.431 typ_insertion_ns 1.361 typ_skew_ns 0.326 fast_insertion_ns 0.978 fast_skew_ns 0.267
    CHECK gating PASS gated_pct 96.4 (7276 of 7546 flops)
    CHECK power PASS full_mw 74.80 idle_cells_pct 5.3 half_rate_pct 52.9
    CHECK utilization PASS utilization_pct 52.02
    CHECK spares PASS clusters 80 spares 1840 worst 141.6 um
    CHECK groups PASS widest group rst_n 1.056 ns of 7.518 ns (func slow); widest reset change hresetn into u_regs.u_sync_to_clk 1.376 ns of 7.518 ns (func slow)
    9 passed, 0 failed

The same DEF gave the same clock and group lines in the working build (run
47). The standard cells take 61.1 mW of the 74.8 mW at full load.
``make check-faults`` on the same DEF in the working build ended with
"every check failed on its damaged input", the group check's four damaged
inputs among them. The layout places 66,123 cells with the 1,840 spares
apart (``make cells``): 52,444 of the synthesized cells kept and 13,679
added, 6,158 of them for slew, capacitance and the fanout limit of 8. The
integration tables were generated from this run's sign-off output and own
checks (``make integration-tables RUN_NAME='run 48 (release 1.4.2)'``).
The sign-off command took about 60 minutes after a layout of two, nearly
all of it in DRC with the extra rules.
