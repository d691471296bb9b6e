==================================
Record run of release 1.4.1 (45)
==================================

``make signoff RECORD=1`` on a clean clone of commit fe01b43, with an empty
build folder: the layout to GDS and the hand-off views, then the sign-off
command with ``--record`` and the project's own checks on the same layout.
The final DEF has SHA-256 ``bbbaf8bda6e3295b...``, layout 44d's, and
synthesis gives 56,491 cells, release 1.4's netlist. The rebuilt check held
the ten committed views equal to the rebuilt ones.

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  crossings    13 of 13 items passed, 159 s
    PASS  slack        84 of 84 items passed, 264 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  drc          3 of 3 items passed, 4037 s
    SIGNOFF PASS ace: 30 passed; not applicable: frozen, levels, faults, record

Every check of the configuration passed, DRC with the kit's extra rules
among them. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 42)
     - release 1.4.1 (run 45)
   * - setup at slow / hold at fast, four modes
     - +0.598 / +0.098 ns
     - +0.591 / +0.0415 ns (shift)
   * - hold at fast in func, bist and capture
     - +0.098 ns
     - +0.086 ns
   * - static IR drop, VDD / VSS
     - 0.64% / 0.54%
     - 0.61% / 0.55%
   * - sign-off power of the workload
     - 70.5 mW
     - 70.5 mW
   * - mutants over all modules / in control logic
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - wire length
     - 4.520 m
     - 4.383 m
   * - exceptions, excepted endpoints, longest bound
     - 19, 8,783, 7.5 ns
     - 21, 8,834, 7.5 ns

The two new exceptions are the group bounds. The worst hold is in shift at
fast, from ``rst_n`` to ``u_clk_reset``'s first stage, which the bound
brought to 0.1 ns from the pin (run 44); it passes sign-off and misses the
revision's bar of +0.045 ns by 3.5 ps (``tb/pending``).

The own checks ran after the sign-off command on the same layout. Eight
reported PASS, but the summary read "CHECK groups FAIL no result", so
``make checks`` and with it ``make signoff`` ended with status 2::

    CHECK spares PASS clusters 80 spares 1840 worst 139.0 um
    CHECK groups FAIL no result (see build/checks/groups.make.log)
    8 passed, 1 failed

The group check itself had passed ("CHECK groups PASS widest group rst_n
1.040 ns of 7.518 ns (func slow)" in its log), but wrote its result one
folder too deep, where the summary does not look. Commit 00882e6 moves the
result. ``make check-groups`` with that commit on this run's checks folder
and DEF, and the summary over the folder, then read::

    CHECK scan PASS chains 8 flops 7484 longest 1030
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2, queued_start kept
    CHECK clock PASS clk_insertion_ns 2.029 clk_skew_ns 0.448 typ_insertion_ns 1.348 typ_skew_ns 0.307 fast_insertion_ns 0.971 fast_skew_ns 0.243
    CHECK gating PASS gated_pct 96.4 (7276 of 7546 flops)
    CHECK power PASS full_mw 74.70 idle_cells_pct 4.7 half_rate_pct 52.9
    CHECK utilization PASS utilization_pct 52.02
    CHECK spares PASS clusters 80 spares 1840 worst 139.0 um
    CHECK groups PASS widest group rst_n 1.040 ns of 7.518 ns (func slow)
    9 passed, 0 failed

The same DEF gave the same lines in the working build (layout 44d).

``make check-faults`` on the same DEF in the working build ended with
"every check failed on its damaged input", the group check's two damaged
inputs among them, and ``make check-groups-fault`` passed again with the
moved result. The standard cells take 61.0 mW of the 74.7 mW at full
load. The integration tables were generated from this run's sign-off output
and those own checks (``make integration-tables RUN_NAME='run 45 (release
1.4.1)'``). The sign-off command took 68 minutes after a layout of two,
nearly all of it in DRC with the extra rules.
