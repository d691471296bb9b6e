=========================
Trial metal-only ECO (24)
=========================

A metal-only change on the release 1.2 layout, on the working build, to show
that the spares can be reached and routed and that the ECO stage works. The
change leaves the function as it is: net ``_032756_`` of lane 0's fetch
walker, driven by a NOR2 and read by three gates within 6 um, is driven
again through ``spare_c49_inv0`` and ``spare_c49_inv1``, 15 um from the
driver, and its three loads move to the second inverter's output
(``eco/trial/netlist.eco``). The net has 4.1 ns of setup slack at slow. It
is not released.

``make eco ECO=trial`` took 18 s: the patch took two spare inputs off
``spare_c49_low0``, joined the inverters' open outputs to two new nets and
moved three load pins. The four touched nets were rerouted incrementally
with 0 router violations from the first pass and no antenna violation, and
no cell was added, moved, resized or removed. The wire length grew by 34 um
and the vias by 4.

Sign-off
--------

``signoff run signoff/ace_eco_trial.toml -j 8`` on the ECO's layout, 68
minutes. The configuration holds the specification's limits and release
1.2's modes, and its ``[frozen]`` table starts from the 1.2 layout's DEF and
keeps the logic, the base layers, the placement, the pins, their order and
the outline, and the layers ``TopVia1``, ``TopMetal1``, ``TopVia2`` and
``TopMetal2``::

    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  slack        84 of 84 items passed, 311 s
    PASS  frozen       10 of 10 items passed, 317 s
    PASS  routing      6 of 6 items passed, 787 s
    PASS  lvs          13 of 13 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 4065 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ace_eco_trial: run once with --record, and commit it
    SIGNOFF FAIL ace_eco_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the layout and the function passed: frozen gives 0 cells
added, removed, resized or moved and 4 nets rerouted, and the logic item
takes the inverter pair as allowed. Setup +0.275 ns and hold +0.074 ns are
release 1.2's, IR drop 0.59%, DRC 0 and LVS clean. The one failure is the
record check. A configuration's first run must write its figures with
``--record``, and this run was started without it, so sign-off had no row
of ``ace_eco_trial`` to compare with. It is a fault of the run, not of the
layout, and the check is not relaxed: the trial was run again with
``--record``.

Second run
----------

``signoff run signoff/ace_eco_trial.toml -j 8 --record`` on the same ECO
layout, 66 minutes::

    PASS  slack        84 of 84 items passed, 319 s
    PASS  frozen       10 of 10 items passed, 323 s
    PASS  routing      6 of 6 items passed, 797 s
    PASS  lvs          13 of 13 items passed, 825 s
    PASS  drc          3 of 3 items passed, 3951 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ace_eco_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The trial's figures are committed in ``runs/signoff.csv`` under
``ace_eco_trial``: the same slack, power and areas as release 1.2, and
4,390,373 um of wire against 4,390,339 um. A later run of the trial holds
them with the record check.

The ``[frozen]`` layers list holds the layers that must stay unchanged. A
first quick run with ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4`` in it
failed on the ECO's own new wires and vias on ``Metal1`` to ``Metal3``, so
the list names the layers above the signal routing, and ``base_layers``
holds everything below ``Metal1``.
