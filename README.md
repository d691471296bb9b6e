# Mantid-ACE

Mantid-ACE is a hyperspectral target detector for IHP SG13G2 at 133 MHz. It
sits between the radiometric corrector and the downlink packetizer of an
Earth-observation payload processor. For each pixel of 32 bands it updates the
Cholesky factor of the background correlation over a sliding window of the
same line, forward-solves the pixel and four target signatures against it, and
reports each target whose adaptive coherence score reaches a programmable
threshold. Pixels enter and records leave on AXI4-Stream, configuration is on
AHB-Lite, and memory BIST runs through an IEEE 1149.1 TAP. The block is one
flat level, `ace_top`, planned at about 31,000 cells with 11 SRAM macros.

The layout picture is not yet committed: the picture script could not read the final DEF.

## Targets and results

| target | specification | measured |
|---|---|---|
| core clock at slow (1.08 V, 125 C) | 7.518 ns | met: setup +0.286 ns, hold +0.066 ns (sign-off, run 03) |
| cycles per pixel, four targets, four lanes | at most 2,048 | 1,776 (testbench workload on the RTL) |
| placed cells | about 31,000 | 75,906 (run 03), open |
| clock insertion delay | at most 3.0 ns | 2.55 ns mean at the registers (sign-off, run 03); 3.6 ns at the latest sink by the tree builder, open |
| clock skew | at most 0.6 ns | 1.51 ns (sign-off, run 03), open |
| idle standard-cell power | at most 15% of full load | not yet measured |
| total power at half rate | at most 60% of full load | not yet measured |
| flops behind clock gates | at least 90% | not yet measured on the final netlist; 93.9% placed |
| static IR drop | at most 2% at 1.25 times full load (1.6% at full load) | 0.63% at full load (sign-off, run 03) |
| sign-off | SIGNOFF PASS at level `ace` | not passed: clocks, electrical, structure, mutants and record open (run 03) |

The design is not signed off.

## State

Figures of run 03 come from the layout of commit 11a79ee, routed with no
violation and streamed to GDS; the whole sign-off ran on it once. DRC, LVS,
antennas, timing in all four modes at both corners, static IR drop,
equivalence, crossings and gate simulation pass there. `runs/` has the table
of runs and the record of this pass.

Closed:

- The specification, the interface and the reference model, which gives the
  expected records of every test case (`python3 model/make_cases.py --check`
  recomputes them).
- The RTL of all units. The twelve runs of the testbench, which compare every
  record with the reference model, pass on it in both simulators, and the
  sign-off bench check passes with 17 of 17 items.
- Coverage of the RTL by the testbench passes (lines 98.6%, branches 96.6%).
- Floorplan, power grid, scan insertion and the flow through global
  placement run from `make`, and the placed netlist is proven equal to the
  RTL.

Open:

- Cells. Synthesis gives 63,917 cells and the routed layout 75,906, against 29,500 synthesized
  cells in the plan and a ceiling of 62,000. The multipliers take about 3,000
  to 3,700 cells each instead of 2,500, and the rotation and score units
  about 16,800 together instead of 7,500.
- Mutants: 25 of 30 are caught over all modules, one short of the bar. The
  five survivors are not visible at the ports (listed in `signoff/pending`).
  In control logic 15 of 20 are caught, above the bar.
- The clock tree: skew 1.51 ns and clock-pin slew over 150 ps at 84 pins,
  because gated branches are not balanced; port skew in shift 1.315 ns.
- Slew at 14 address pins of ring bank 4 over the macro's limit.
- Structure: constant AHB read bits and unread address bits need listed
  reasons.
- The project's own checks (scan shift, four-state simulation, MBIST on the
  netlist, power ratios) have not run on the routed netlist. RTL freeze is
  not declared.

## Documents

The documents in `doc/` are the specification (Mantid-ACE specification)
with its floorplan and clocking, the interface (Mantid-ACE interface), which
gives the ports, registers and records, and the design review (Design
review).

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, which judges the
testbench, timing, layout and the physical checks against the limits in
`signoff/`. The tools for synthesis, place and route, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/`.

`make ci` runs the checks of continuous integration: sign-off of the sources,
the testbench and its mutants, the flow through global placement,
equivalence of the placed netlist with the RTL, early sign-off, and the
floorplan and scan check. It ends with a line `N passed, N failed`.
