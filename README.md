# Mantid-ACE

Mantid-ACE is a hyperspectral target detector for IHP SG13G2 at 133 MHz. It
sits between the radiometric corrector and the downlink packetizer of an
Earth-observation payload processor. For each pixel of 32 bands it updates the
Cholesky factor of the background correlation over a sliding window of the
same line, forward-solves the pixel and four target signatures against it, and
reports each target whose adaptive coherence score reaches a programmable
threshold. Pixels enter and records leave on AXI4-Stream, configuration is on
AHB-Lite, and memory BIST runs through an IEEE 1149.1 TAP. The block is one
flat level, `ace_top`, with 11 SRAM macros on a die of 2,347.13 x 1,584.83
um. Release 1.1 (commit b9c3bf2) is the released design: it recovers area
and power on release 1.0's outline, places 66,016 cells, and was signed off
with SIGNOFF PASS at the release bars in run 21. Its testbench checks every
record's cycle against the schedule model. Release 1.0 (commit b379d62),
which places 73,878 cells, is the release before it.

![Layout of release 1.1 (commit b9c3bf2, byte for byte the layout of commit 0bffef0): the ring banks and target library in the west column, the FIFO at the north of the middle column, the four lane SRAMs in the east column, and the clock tree's wires](doc/layout.png)

The picture shows the routed layout of commit 0bffef0 (run 17), drawn by
`make picture` with only the macros and the clock tree's wires. Release
1.1's commit b9c3bf2 rebuilds that layout byte for byte (run 21).

![Standard cells of the same layout coloured by unit, with the supply straps and the pins](doc/layout_units.png)

The second picture, also drawn by `make picture`, shows the same layout with
the standard cells coloured by unit, as the specification's Cells section
assigns them. Green is the four lanes, yellow the rotation unit, dark green
the window ring and magenta the score unit, fenced under the FIFO. Orange is
the control units (sequencer, FIFO, registers, target library, MBIST with
its collars, TAP and the top-level clock gates and resets), red the clock
tree's buffers, and blue the setup, hold, slew and fanout repair buffers
with the gates that setup repair remapped. Tie cells, port buffers, decap
and antenna diodes are left unfilled. The vertical cyan straps are
TopMetal1 and the horizontal red ones Metal5, and each signal pin is marked
by a white circle on the die's edge.

## Targets and results

Release 1.1's figures are from run 21, `make signoff RELEASE=1` on a clean
checkout of the release commit b9c3bf2, with the project's own checks
(`make checks`) on the same layout. Runs 17 (commit 0bffef0) and 18 (the
record run, commit 54b594d) built the same final DEF byte for byte and gave
the same figures. Release 1.0's are from run 07 (commit 91ff66e, the layout
of release commit b379d62).

| target | specification | release 1.0 (run 07) | release 1.1 (run 21) |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C) | 7.518 ns, hold at slow and fast | setup +0.319 ns, hold +0.045 ns | setup +0.217 ns at slow, hold +0.049 ns at fast, over four modes (sign-off; 1.1 target: setup at least +0.15, hold no worse than +0.045) |
| cycles per pixel, four targets, four lanes | at most 2,048 | 1,776 | 1,776 (sign-off bench check on the RTL) |
| clock insertion delay to every flop and SRAM clock pin | at most 3.0 ns | 2.679 ns at slow, 1.210 ns at fast | 2.737 ns at slow, 1.177 ns at fast, with derates (own check) |
| clock skew | at most 0.6 ns | 0.564 ns at slow, 0.263 ns at fast | 0.561 ns at slow, 0.247 ns at fast, with derates, SRAM pins included (own check) |
| standard-cell power at full load, typical | 1.1 target at most 63.5 mW | 70.5 mW | 57.3 mW; SRAMs 13.7 mW, total 71.0 mW (own check) |
| idle standard-cell power | at most 15% of full load | 7.2% | 4.8% (own check) |
| total power at half rate | at most 60% of full load | 55.5% | 52.3% (own check) |
| flops behind clock gates | at least 90% | 93.8% | 97.0%, 7,295 of 7,520 (own check) |
| static IR drop | at most 2% at 1.25 times full load (1.6% at full load) | 0.64% VDD, 0.58% VSS | 0.57% on VDD and 0.52% on VSS at full load (sign-off) |
| die area | at most 3,720,000 um2 | 3,719,802 um2 | the same outline (sign-off goal) |
| utilization of the frozen outline | 53% at 1.0's freeze; at most 53.5% for 1.1 | 53.06% | 51.15% (own check) |
| placed cells | about 31,000 (estimate); 1.1 target at most 62,000 | 73,878, 63,942 synthesized | 66,016, 56,195 synthesized (sign-off and `make cells`): target missed, open |
| sign-off | SIGNOFF PASS at level `ace` | SIGNOFF PASS, 29 checks (31 at the release run, run 08) | SIGNOFF PASS at the release bars, 31 checks (run 21) |

Margins under 50 ps in runs 17 and 21: hold at fast (49 ps, into ring bank 3's SRAM, set by the SRAM's hold time) and clock skew with
derates at slow (39 ps, lane 1's head-entry register against the register
block's threshold flops). Run 17's record in `runs/` gives the worst paths
of each mode at slow and fast.

## Release 1.1 (released, commit b9c3bf2)

Release 1.1 recovers area and power on release 1.0's outline, pins and
taps, with the stimulus and cases of release 1.0's testbench. The specification's Recovery
section gives the causes, fixes, budget and results, and
`doc/cell_breakdown.rst` (generated by `make cells-compare`) the cells of
each unit in 1.0 and 1.1.

Changes: the six multipliers use radix-4 digits with a registered product,
the register groups that load rarely have clock gates on their own
enables, each SRAM's constant pins share one tie cell per eight pins,
placement keeps none of its own repair passes, the score unit is fenced
under the FIFO, gates are sized on the global routes, setup repair keeps
0.2 ns in hand, and each SRAM's clock pins have a buffer of their own after
the tree (run 16). The RTL is frozen again (see State).

Record timing (run 20): the schedule model (`python3 model/pipeline.py`)
now runs every stage from port to port as built and gives the RTL's figures
exactly. The testbench checks every record's cycle against it, with no
allowance, wherever the sink is ready: 1,776 cycles between full-window
pixels, 2,207 result to result at a line start and 2,279 from the last
beat of a line's first pixel at an idle block, as the interface's Record
timing section states. The line-start mutant (`last_go_fresh` stuck at 1)
now fails the bench (`make timing-case-fault`), and the mutants check
catches 26 of 30 over all modules (bar 26) and 16 of 20 in control logic
(bar 14). The eight survivors, the sequencer's hold gate with the inverted
clock (survivor 17) among them, are listed with their reasons in the
specification's Status section. The bound checkers of run 14 are withdrawn,
since the bench may not reach inside the design.

Open, as listed in `tb/pending`:

- Placed cells: 66,016 against at most 62,000, after three attempts (the
  recovered RTL with shared ties; the placement settings of run 12; gating
  every enable in synthesis, which reached 59,732 to 61,210 cells but broke
  clock insertion and skew, run 15). The layout adds 14,441 cells, 6,066 of
  them for slew, capacitance and the fanout limit of 8. High synthesis
  effort, laid out once (run 19), places 64,367 cells, still 2,367 over the
  target, and misses hold by 0.1 ps at one SRAM input, so it is not
  adopted.

Every other target of release 1.1 is met (runs 17 and 21). Run 21, `make
signoff RELEASE=1` on a clean checkout of b9c3bf2, gave SIGNOFF PASS with 31
checks passing and frozen, levels and faults not applicable, the own checks
all passed on the same layout, and the final DEF is byte for byte run 18's.

To rebuild release 1.1: `git checkout b9c3bf2`, link `build/` to an empty
folder, and run `make signoff RELEASE=1` (about one hour on eight threads).

## Release 1.0

Release 1.0 is commit b379d62 (see `CHANGELOG.md`), the released design
until release 1.1. Run 08, `signoff run signoff/ace.toml --release` on
a clean checkout of that commit, gave SIGNOFF PASS at level `ace` with 31
checks passing, and the own checks passed on the same layout. Run 09, a
second whole `make signoff` on a clean checkout of b379d62 in an empty
build folder, rebuilt it from the RTL to the GDS and the views and gave
SIGNOFF PASS again, with a final DEF byte for byte that of runs 07 and 08.

To rebuild release 1.0: `git checkout b379d62`, link `build/` to an empty
folder, and run `make signoff` (about two hours on eight threads); `make
signoff RELEASE=1` repeats the release run.

## State

The RTL of release 1.1 is frozen again: release 1.1 reopened release 1.0's
freeze (commit 76aa64f) only for the changes that the specification's Recovery
section names, the last of which is commit 9ccc7ff (the multipliers), and the
commit "Freeze the RTL of release 1.1" closes it. The outline stays release
1.0's: a die of
2,347.13 x 1,584.83 um, which 53% utilization of the synthesized cells and
macros gives, with the ten supply taps that the specification's limits hold.
An RTL change needs a reason from a report, a review or a failing test,
stated in its commit.

Closed in run 21 for release 1.1, with the figures of run 17, as in release
1.0's run 07, except where an item says otherwise:

- Function: the testbench's twelve runs compare every record with the
  reference model and pass in both simulators. Coverage and gate-level
  simulation of the synthesized and final netlists pass. The MBIST run
  plants stuck cells and bridges between neighbouring bits in the SRAM
  models and checks that MBIST_STATUS names exactly the faulty SRAMs. The
  workload run fails if its cycles per pixel move more than 1% from 1,776,
  the basis of the half-rate pace. Every record's cycle is checked against
  the schedule model wherever the sink is ready (run 20).
- Mutants: met in runs 20 and 21 with the exact record timing checks, 26 of 30
  caught over all modules (bar 26) and 16 of 20 in control logic (bar 14),
  as in release 1.0. None of the eight survivors changes what the interface
  lets a test see; the specification's Status section gives each reason.
  Run 17 caught 25 of 30 with the bench of release 1.0.
- Timing in all four modes at slow and fast with 5% OCV, clocks (latency,
  slew, port skew), electrical limits, constraints and exceptions.
- Layout: placement, macros, grid, routing, antennas, static IR drop, LVS,
  and DRC with the kit's deck. 0 violations; the density rules were
  not checked, since the block has no metal fill.
- Equivalence of the final netlist with the synthesized one and with the
  RTL, crossings and structure.
- Decap: 1.50 nF (430 pF/mm2 of core) placed before detailed routing by the
  drop map, with DRC, LVS and timing clean (runs 06 and 07).
- The project's own checks on the final netlist: scan shift through all
  eight chains (7,458 flops in 1.1, 7,612 in 1.0), a four-state simulation with no unknown
  control output after reset, MBIST through the TAP on all 11 SRAMs with two
  planted faults reported, clock insertion and skew at slow and fast,
  gating, power ratios and utilization. Each of them fails on a damaged
  input (`make check-faults`, run on the same layout).

The pending list (`tb/pending`) holds the one open item of release 1.1,
the cell target.

The hand-off views of the 1.1 layout are committed in `views/` (commit
8f43500): the LEF abstract, Liberty at slow, typical and fast, the SDC of
each mode as the timer writes it, and the checksums of the GDS, netlists
and SPEF. Sign-off's rebuilt check held each of them equal to the rebuilt
one in runs 17 and 21. The LEF abstract keeps 1.0's outline, pins and supply
straps.

Size: the requirements estimated about 31,000 placed cells, and release
1.0 places 73,878 with four lanes, the smallest count that meets 2,048 cycles a
pixel, with the function neither padded nor cut. The units hold 57,891 cells
against 29,500 estimated, mostly because six 24x24 multipliers built without
a full-adder cell take 23,887 and the rsqrt core and score accumulators were
left out of the estimate, and the layout adds 15,987 repair and clock
buffers and tie cells against 2,700. The specification's Cells section gives
the breakdown by unit and the reason for each gap, and corrects the planned
size to about 64,000 synthesized and 74,000 placed cells. Since the lane
count can no longer move the count towards the estimate, the count is no
longer an open item for 1.0. Release 1.1 places 66,016 (run 17) against its
own target of 62,000, which stays open (see Release 1.1).

Weaknesses found and not closed:

- The schedule model leaves out clamps with their rebuilds, line aborts and
  resets, so the bench times no line with a clamp exactly. Its unit models
  were compared with event traces of the RTL from a scratch copy of the
  bench that printed internal signals (run 20), which is not kept, since a
  bench may not reach inside the design.
- A pixel that writes no record shows no result cycle at the port, so the
  bench leaves untimed a steady interval whose pixel two ahead writes none.
- The interface states that register and TAP accesses do not move record
  timing. The bench holds the swap, MBIST and reset runs, which make such
  accesses, to the exact figures, but no run sweeps every register access
  against every stage of the pipeline.
- The fast-corner views use the kit's cells at -40 C, since the kit has no
  standard-cell Liberty at -55 C, and maximum and minimum RC scale the one
  extraction model's capacitance by 12%.
- No testbench run shows that the MBIST clock must stay on one cycle after
  its wake falls; the need follows from the synchronizer depths.
- An even target word written in the first two `hclk` cycles after `rst_n`
  falls can get OKAY, since the core reset reaches the register block
  through a synchronizer. Its odd word gets ERROR, so the library does not
  change, and the interface says so, but no bench run covers that window.
- Decap goes where the flow's drop map, with default switching activity,
  puts it: 65% of it lies in the lanes, the rotation and score units and the
  ring's read side, and the rest in the other units and the clock tree.
- Release 1.0 places the score unit in the south-west corner, under the
  ring column; release 1.1 fences it under the FIFO, between the rotation
  unit and the FIFO, as the specification's Floorplan section plans.
- The rtl check proves 25,432 of 25,717 compare points in 1.1 (25,724 of
  26,179 in 1.0) and covers the other 285, products inside the lane
  multipliers, by 20,000 random cycles.
- In 1.1 the worst setup path still runs through the lanes' pivot merge
  into the rotation unit's second multiplier, and its two single-drive
  gates take 3.6 ns of it (2.5 ns in 1.0); it meets the 1.1 target with
  67 ps to spare (run 17).
- The repair leaves ten inverters on the 1.1 layout that drive nothing; the
  cell breakdown counts them apart.
- Power comes from activity simulated without cell delays, so glitch power
  is left out.
- The block has no metal fill, and the DRC run left out the kit's density
  rules, which apply after fill. Fill and its density check are left to the
  chip.

`runs/` has the table of runs and a record of each run that decided
something.

## Documents

The documents in `doc/` are the specification (Mantid-ACE specification)
with its floorplan and clocking, the interface (Mantid-ACE interface), which
gives the ports, registers and records, the design review (Design
review), the integration notes (Mantid-ACE integration notes) with the
hand-off views, supply, power and clock figures for the chip, and the cell
breakdown of releases 1.0 and 1.1 (Cell breakdown of releases 1.0 and 1.1).

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, which judges the
testbench, timing, layout and the physical checks against the limits in
`signoff/`. The tools for synthesis, place and route, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/`.

- `make ci` runs the checks of continuous integration: sign-off of the
  sources, the testbench, its mutants and coverage, the schedule model
  against the committed timing files, the line-start case on the RTL and
  on its mutant, the flow through global
  placement, equivalence of the placed netlist with the RTL, early sign-off,
  and the floorplan and scan check, which also runs on a damaged copy. It
  ends with a line `N passed, N failed`.
- `make signoff` builds the layout to GDS and the hand-off views from the
  checkout, runs the sign-off command with every check, then the project's
  own checks (`make checks`). `RECORD=1` writes the figures to
  `runs/signoff.csv`.
- `make views` writes the hand-off views to `build/flow/views`: GDS, LEF
  abstract, Liberty and SPEF at slow, typical and fast, the netlist with and
  without supplies, the SDC of each mode, and the checksums of the GDS,
  netlists and SPEF. The LEF, Liberty, SDC and checksums are committed in
  `views/`, and sign-off holds them equal to the rebuilt ones.
  `make update-views` copies them there after a change of layout.
- `make integration-tables RUN_NAME='run 21'` writes the pin, clock, supply
  and power tables of the integration notes (`doc/integration_tables.rst`)
  from the final DEF, the constraints, a sign-off output (`SIGNOFF_OUT`) and
  the own checks (`CHECK_DIR`). `make integration-tables-fault` shows it
  stopping on a DEF without pins and on an IR file with a line cut out.
- `make check-faults` runs each own check on a damaged copy of its input
  and fails unless every one of them fails.
- `python3 scripts/worst_paths.py SIGNOFF_OUT RUN` lists the worst setup and
  hold path of each mode at slow and fast from a sign-off run's timing
  reports, as in the record of run 07.
- `make cells` writes the cell breakdown by unit from the final DEF, and
  `make cells-fault` shows it stopping on a damaged instance name. `make
  cells-compare CELLS_BASE=DIR CELLS_RUN=TEXT` sets it beside the breakdown
  of a base layout, such as release 1.0's (`DIR` is the `build/flow` folder
  of a checkout of b379d62 after `make final`), in `doc/cell_breakdown.rst`.
- `python3 model/pipeline.py --timing tests/cases/timing.hex --records
  tests/cases/records.hex` writes the record timing figures and offsets
  that the testbench checks. `make timing-case` runs the swap run on the
  RTL, and `make timing-case-fault` shows the exact line-start check failing
  on a copy of the sequencer with `last_go_fresh` stuck at 1.
- `make picture` draws `doc/layout.png` and `doc/layout_units.png`. The second
  needs ImageMagick to reduce its colours.
