==================================
Record run of release 1.4 (42)
==================================

``make signoff RECORD=1`` on a clean clone of commit bf40039, with an empty
build folder: the layout to GDS and the hand-off views, then the sign-off
command with ``--record`` and the project's own checks on the same layout.
The final DEF has SHA-256 ``a57b348ebade484f...``, run 41's, and synthesis
gives 56,491 cells. The rebuilt check held the ten committed views equal to
the rebuilt ones.

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  crossings    13 of 13 items passed, 200 s
    PASS  slack        84 of 84 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 3832 s
    SIGNOFF PASS ace: 30 passed; not applicable: frozen, levels, faults, record

Every check of the configuration passed: lock, design, size, structure,
bench, antenna, equiv, grid, crossings, placement, coverage, parasitics,
electrical, slack, corners, exceptions, clocks, constrained, gatesim, sdc,
macros, power, rtl, routing, lvs, mutants, ir, drc with the kit's extra
rules, rebuilt and goals. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 36)
     - release 1.4 (run 42)
   * - setup at slow / hold at fast, four modes
     - +0.390 / +0.094 ns
     - +0.598 / +0.098 ns
   * - static IR drop, VDD / VSS
     - 0.64% / 0.57%
     - 0.64% / 0.54%
   * - sign-off power of the workload
     - 71.7 mW
     - 70.5 mW
   * - mutants over all modules / in control logic
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - wire length
     - 4.536 m
     - 4.520 m
   * - exceptions, excepted endpoints
     - 18, 1,312
     - 19, 8,783

The excepted endpoints rise with the shift mode's ``scan_en``: the cut
pairings of its two budgets and the two cycles to ``scan_out``. The mutant
draw changed with the RTL. One survivor is new, lane 1's BIST port B read
register with its read enable stuck at 1, which BIST never reaches in
another state, and release 1.1's lane 1 interlock mutant is no longer
drawn. The specification's Status section gives every survivor's reason.

The own checks ran on the same layout after the sign-off command, 8 of 8
passing::

    CHECK scan PASS chains 8 flops 7484 longest 1030
    CHECK xprop PASS unknown_samples 0 outputs 14
    CHECK mbist PASS srams_passing 11 of 11, planted_faults_reported 2 of 2, queued_start kept
    CHECK clock PASS clk_insertion_ns 2.022 clk_skew_ns 0.439 typ_insertion_ns 1.359 typ_skew_ns 0.315 fast_insertion_ns 0.985 fast_skew_ns 0.256
    CHECK gating PASS gated_pct 96.4 (7276 of 7546 flops)
    CHECK power PASS full_mw 74.70 idle_cells_pct 5.6 half_rate_pct 53.0
    CHECK utilization PASS utilization_pct 52.02
    CHECK spares PASS clusters 80 spares 1840 worst 139.6 um

The standard cells take 61.0 mW of the 74.7 mW at full load. ``make
check-faults`` was not run on this build; it ran on the same final DEF in
the working build (run 41), where every check failed on its damaged input.
The integration tables were generated from this run (``make
integration-tables RUN_NAME='run 42 (release 1.4)'``), after the table
script learned the constraints' new ``&&``, ``ni``, ``list``, ``continue``
and ``set_multicycle_path``; it still stops on a condition it cannot parse.
The whole run took 108 minutes, 64 of them in DRC with the extra rules. No
release run (``--release``) was made.
