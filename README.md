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
um. Release 1.4.2 (commit a0cef25, released in run 49) is the released
design: a new layout of release 1.4's RTL whose constraints also bound each
reset's path to the flops whose bits cross in a group, so that the bits of a
change that a reset launches resolve within one receiving edge of each other
too. Release 1.4.1 (commit 24a75bb) bounded every path that a clock edge
launches into a group synchronizer's first stages. Release 1.4
(commit fe7278d), a full-mask revision that mends the resets of one clock
domain alone and times the scan enable, on release 1.2's outline, supply
taps and pins, made every group of bits that one event changes cross the
clock domains as one group, the core reset assert at a clock edge, the
stream ports act on `rst_n` without untimed changes of their data, shift mode
time `scan_en`, and the IDCODE rise to version 4. Release 1.3 (commit f6c41e0),
a full-mask revision with release 1.2.1's function and a rebuilt clock
tree, release 1.2.1 (commit 1f8b7ab), a metal-only ECO of release 1.2's
layout that fixed two defects at the ports, release 1.2 (commit 181eec0),
which added 80 clusters of spare cells, release 1.1 (commit b9c3bf2) and
release 1.0 (commit b379d62) are the releases before it.

![Layout of release 1.4.2 (runs 47 and 48): the ring banks and target library in the west column, the FIFO at the north of the middle column, the four lane SRAMs in the east column, the clock tree's wires, and a white cross at each spare cluster](doc/layout.png)

The picture shows the routed layout of release 1.4.2 (runs 47 and 48, one
final DEF), drawn by `make
picture` with only the macros, the clock tree's wires and a white cross at
the centre of each of the 80 spare clusters. The trunk leaves the `clk` pin
at the middle of the south edge and climbs the middle column, and its upper
levels run out to the ring channels in the west and the lane bands in the
east.

![Standard cells of the same layout coloured by unit, with the supply straps, the pins and the spare clusters](doc/layout_units.png)

The second picture, also drawn by `make picture`, shows the same layout with
the standard cells coloured by unit, as the specification's Cells section
assigns them. Green is the four lanes, yellow the rotation unit, dark green
the window ring and magenta the score unit, fenced under the FIFO. Orange is
the control units (sequencer, FIFO, registers, target library, MBIST with
its collars, TAP and the top-level clock gates and resets), red the clock
tree's buffers, and blue the setup, hold, slew and fanout repair buffers
with the gates that setup repair remapped. Each spare cluster is marked by a
white cross. Tie cells, port buffers, decap and antenna diodes are left
unfilled. The vertical cyan straps are TopMetal1 and the horizontal red
ones Metal5, and each signal pin is marked by a white circle on the die's
edge.

## Targets and results

Release 1.4.2's figures are from run 48, `make signoff RECORD=1` on a clean
checkout of 7724be8, with the project's own checks on the same layout. Run
49, `signoff run --release` on a clean checkout of the release commit
a0cef25, built the same layout byte for byte and held every recorded
figure. Release 1.4.1's are from its record
run 45 (commit fe01b43), which its release run 46 held. The bars of 1.4.2
are release 1.4's.

| target | specification | release 1.4.2 bar | release 1.4.1 (run 45) | release 1.4.2 (run 48) |
|---|---|---|---|---|
| core clock at slow (1.08 V, 125 C) | 7.518 ns | setup at least +0.15 ns, hold no worse than +0.045 ns | setup +0.591 ns, hold +0.0415 ns | setup +0.514 ns at slow, hold +0.0515 ns at fast in shift, over four modes (sign-off) |
| bits of one group change at the synchronizer flops | within one receiving period | bound of 1.5 ns on every first-stage path that a clock edge launches | widest group 1.040 ns against 7.518 ns | widest group 1.056 ns (the reset synchronizers) against 7.518 ns, every path within the bound (own check) |
| bits of one reset change at the synchronizer flops | within one receiving period | bound of 4.0 ns on every reset's path to the flops behind a first stage | not checked; `hresetn` bounded by the recovery check alone | widest 1.376 ns (`hresetn`) against 7.518 ns, every reset path within the bound (own check) |
| cycles per pixel, four targets, four lanes | at most 2,048 | as 1.4 | 1,776 | 1,776 (sign-off bench check) |
| clock insertion delay to every flop and SRAM clock pin | at most 3.0 ns | at most 3.0 ns | 2.029 ns at slow | 2.025 ns at slow, 1.361 ns at typical, 0.978 ns at fast, with derates (own check) |
| clock skew over both edges, with derates | at most 0.6 ns | at most 0.45 ns at slow | 0.448 ns at slow | 0.431 ns at slow, 0.326 ns at typical, 0.267 ns at fast (own check) |
| standard-cell power at full load, typical | at most 63.5 mW | at most 63.5 mW | 61.0 mW | 61.1 mW; SRAMs 13.7 mW, total 74.8 mW (own check) |
| idle standard-cell power | at most 15% of full load | as the specification | 4.7% | 5.3% (own check) |
| total power at half rate | at most 60% of full load | as the specification | 52.9% | 52.9% (own check) |
| flops behind clock gates | at least 90% | at least 90% | 96.4% | 96.4%, 7,276 of 7,546 (own check) |
| static IR drop | at most 2% at 1.25 times full load (1.6% at full load) | within the limit | 0.61% VDD, 0.55% VSS | 0.61% on VDD and 0.56% on VSS at full load (sign-off) |
| die area, pins and supply taps | at most 3,720,000 um2 | release 1.2's outline, taps and pins | the same | the same outline and all 218 pins on the same layer, place and size (`make check-pins`) |
| utilization of the frozen outline | at most 53.5% | at most 53.5% | 52.02% with the spares | 52.02% with the spares (own check) |
| spare cells | every logic cell within 150 um of a cluster with the whole mix | 80 clusters within 150 um | 80 clusters, 139.0 um at most | 80 clusters, 141.6 um at most (own check) |
| placed cells | about 31,000 (estimate); 1.1 target at most 62,000 | | 65,160 with the spares apart | 66,123 with the spares apart: target missed, open |
| sign-off | SIGNOFF PASS at level `ace` | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks (run 45); at the release bars, 31 checks (run 46) | SIGNOFF PASS, 30 checks, DRC with the kit's extra rules (run 48); SIGNOFF PASS at the release bars, 31 checks (run 49) |

The smallest margins are hold at fast, 51.5 ps, 6.5 ps over its bar, on
the path from `rst_n` to the first reset synchronizer in shift, and the
clock skew, 19 ps under release 1.3's target.

## Release 1.4.2 (released, commit a0cef25)

Release 1.4.2 is a new layout of release 1.4's RTL under one more bound. A
reset changes group bits too, through the reset pins of the flops that hold
them, and static timing traces no path beyond a reset pin, so release
1.4.1's group bound held only the changes that a clock edge launches.
`hresetn` falling alone clears `hclk_up`, `config_req` and `target_req` and
sets `core_down_seen` through their reset pins, and only the recovery check
of its release bounded the reset wire to them, which let one of them change
up to about 10 ns after another: two `clk` edges, so that the core could
take a configuration that was never requested. Release 1.4.1's layout met
the need, with the four changes within 0.133 ns of each other at their
first stages at slow (run 47), but nothing checked it. The core reset into `u_regs.u_sync_to_hclk` and
`trst_n` into `u_mbist_sync` take the same way.

| item | release 1.4.1 | release 1.4.2 |
|---|---|---|
| paths from a reset to the reset pins of the flops behind a group synchronizer | the recovery check of the release only | 4.0 ns from the reset's start, seen by placement and repair |
| own check of the changes that resets launch | none | the group check traces the arcs through reset pins, in every mode at slow and fast, with fault runs |

The bound's reason: 4.0 ns to the reset pins, then the flop's
clear-to-output arc and the wire that the group bound of 1.5 ns holds, and
the skew limit of 0.6 ns in the receiving tree, keep the bits of one reset
change within 6.1 ns of each other at their flops, which leaves 1.1 ns of a
receiving period of at least 7.518 ns, after the clock uncertainty, for the
clear-to-output delays. The core reset's path counts from the clock edge of
its synchronizer and stands in the constraints of func and bist, the modes
that use the synchronizer. The paths from `hresetn` and `trst_n` count from
the end of their pin budgets (9 ns and 20 ns). A bound from a block pin
counts the pin's budget, which would take these two past the 7.5 ns that
sign-off's limits allow any maximum delay, so they stand in the flow's
constraints (`flow/ace.sdc`), which placement and repair read, and
sign-off does not time them. The group check holds the layout to all three
in every mode at slow and fast: it fails where a reset reaches one of these
pins later than 4.0 ns after its start, where the core reset's path is not
bounded by the reset bound in the constraints or a block pin's in the
flow's constraints, or where the bits of one reset change resolve further
apart, against each flop's own clock arrival, than one receiving period
less the clock uncertainty. It fails on the constraints of release 1.4.1
and on parasitics with `config_req`'s reset wire made slow (`make
check-groups-fault`, in `make check-faults`, and without the slow wire in
CI on the placed layout); on release 1.4.1's own layout the slow wire
spread the bits of `hresetn`'s change over 217 ns (run 47).

Synthesis reads the constraints without the bound, and its netlist is
release 1.4's byte for byte. Placement and repair see it, so the layout and
its figures change: setup at slow is
+0.514 ns (+0.591 ns in 1.4.1), hold at fast +0.0515 ns, which meets the bar
of +0.045 ns again on the path that 1.4.1 missed it on, and the clock skew
0.431 ns (0.448 ns). The repairs shortened the bounded paths: `hresetn`
reaches its four reset pins 0.456 ns after its budget at slow, `trst_n` its
three within 0.264 ns, and the core reset its eight within 1.94 ns of its
clock edge (up to 3.55 ns in release 1.4.1), and the widest reset change
resolves within 1.376 ns of 7.518 ns. The layout places 66,123 cells with
the spares apart, 963 more than 1.4.1, most of them slew and fanout repair.
The RTL, the bench and the IDCODE are release 1.4's.

Sign-off: run 48, `make signoff RECORD=1` on a clean checkout of 7724be8,
gave SIGNOFF PASS with 30 checks (DRC with the kit's extra rules included),
and its figures are in `runs/signoff.csv`; the nine own checks passed on the
same DEF, and `make check-faults` failed every one of them on its damaged
input on that DEF in the working build (run 48's record). Run 49, `signoff
run --release` on a clean checkout of the release commit a0cef25, rebuilt
the layout byte for byte and gave SIGNOFF PASS at the release bars with 31
checks, the record check among them; it ran the command alone, so the own
checks were not repeated there. The commit after a0cef25 changes the tools
notes, and those after it the records, not the layout. `eco/trial-1.3`, `eco/1.2.1` and `eco/trial` stay in the tree and
run only at the commits named under Release 1.4.

## Release 1.4.1 (released, commit 24a75bb, replaced by 1.4.2)

Release 1.4.1 is a new layout of release 1.4's RTL under one added
constraint. The filter of `ace_sync_bus` passes a group only once two
receiving edges have sampled it alike, which holds only while the bits of
one change resolve on one edge or on two neighbouring ones. Release 1.4
bounded each crossing path to 7.5 ns, which let one bit of a group arrive
0.2 ns and another 7.3 ns after a change, against a `clk` period of 7.518
ns. The group could then show a mix of old and new bits at two successive
edges, and `hresetn` alone could make the core take the last configuration
again, or an odd target word get OKAY with its pair never written. The
layout met the need with paths of at most 0.47 ns, but nothing checked it.

| item | release 1.4 | release 1.4.1 |
|---|---|---|
| paths into the first stages of `u_regs.u_sync_to_clk`, `u_regs.u_sync_to_hclk` and `u_mbist_sync` | crossing bound of 7.5 ns | 1.5 ns in every mode in which the pair is asynchronous, seen by placement and repair |
| own check of the spread of each group at its flops | none | `make check-groups`, in `make checks` and in CI on the placed layout, with fault runs |
| a bit two receiving edges late | not simulated | `make directed-skew`: the failures that the bound rules out, in CI |
| paths from `rst_n` into the two reset synchronizers | 7.5 ns | 1.5 ns in func and bist, so the two resets assert and release at most one edge apart |
| target-word wait after a register write | 8 `hclk` cycles, 9 for long crossing paths | 8 `hclk` cycles, which holds up to 4.9 ns of crossing delay each way |

The bound's reason: 1.5 ns, setup included, with the skew limit of 0.6 ns
in the sending and in the receiving tree, keeps the bits of one change
within 2.7 ns of each other at their flops, against a receiving period of
at least 7.518 ns. The group check times the layout in every mode at slow
and fast and fails where a first stage is bounded by anything but the group
bound, or where a group's bits resolve further apart, against each flop's
own clock arrival, than one receiving period less the clock uncertainty.
The two reset synchronizers sample `rst_n` apart, and design review row 46
rests on their resets asserting and releasing at most one edge apart, so
their first stages take the same bound from the pin and form a group of
the check. On release 1.4.1's layout the widest group, the reset
synchronizers, resolves within 1.040 ns at slow. The check fails on a copy of the constraints without the bound and on
parasitics with one first stage's wire made slow (`make
check-groups-fault`, in `make check-faults`).

Synthesis reads the constraints without the bound, since it has no logic to
map on those wires: with the bound in its reading it gave a netlist that
differed throughout, and its layout failed the clock-pin slew limit at one
register (run 44). The synthesized netlist is release 1.4's byte for byte.
Placement, the tree's repair and the routing repairs see the bound, so the
layout and its figures change. Setup at slow (+0.591 ns) and the clock skew
(0.448 ns) stay close to release 1.4's, but hold at fast is +0.0415 ns, 3.5 ps under the bar of
+0.045 ns. The path is `rst_n` to `u_clk_reset`'s first stage in shift,
where `rst_n` is a test input with a hold budget of 0. The bound pulled
that flop to the pin, and the flow's constraints, which are the functional
mode's, cut the pin's hold, so no repair saw it. The miss stood in
`tb/pending` until release 1.4.2's layout met the bar. The RTL, the bench
and the IDCODE are release 1.4's.

Sign-off: run 45, `make signoff RECORD=1` on a clean checkout of fe01b43,
gave SIGNOFF PASS with 30 checks (DRC with the kit's extra rules included),
and its figures are in `runs/signoff.csv`. Its own checks ended with
"CHECK groups FAIL no result", since the group check, which had passed,
wrote its result one folder too deep; with the result moved (commit
00882e6) the nine own checks read 9 passed on run 45's layout, and `make
check-faults` failed every one of them on its damaged input on the same DEF
in the working build. Run 46, `signoff run --release` on a clean checkout
of the release commit 24a75bb, rebuilt the layout byte for byte and gave
SIGNOFF PASS at the release bars with 31 checks, the record check among
them. It ran the command alone, so the own checks were not repeated there.
The commits after 24a75bb change the group check's result folder, its
fault runs, documents and records, not the layout. `eco/trial-1.3`,
`eco/1.2.1` and `eco/trial` stay in the tree and run only at the commits
named under Release 1.4.

## Release 1.4 (released, commit fe7278d, replaced by 1.4.1)

Release 1.4 is a full-mask revision for four faults of release 1.3 that
appear when one domain is reset alone, which the interface allows in
mid-traffic, and one sign-off gap. Each fault and its mend:

| fault in release 1.3 | cause | mend in release 1.4 |
|---|---|---|
| an odd target word waiting at `rst_n` or at the MBIST hold could get OKAY with its pair never written | `core_up` and `target_ack` cross to `hclk` through separate synchronizer flops and meet again in the wait state | both register-block synchronizers are an `ace_sync_bus`, which passes a group only after two equal samples |
| `hresetn` alone could make the core take the last configuration again and clear CLAMP or PROTO a second time, or write a target pair twice | `hclk_up` with `config_req` and `target_req`, the same way in the other direction | as above |
| an MBIST_CTRL update that changes the enable and the start together could start a run | the controls crossed through the wake gate's synchronizer and the controller's own, whose outputs met again | one `ace_sync_bus` ahead of the controller's gate |
| `rst_n` cleared the 34 stream outputs asynchronously at untimed points of a cycle | asynchronous assertion of the core reset on the port registers | the core reset asserts at the second `clk` edge after `rst_n` falls, `s_axis_tready` and `m_axis_tvalid` fall with `rst_n` itself, and `m_axis_tdata` changes only at clock edges |
| `scan_en` was timed in no mode | case analysis on it in every mode | shift mode times it with its 20 ns budget, and the flow repairs it |

The handshake outputs still fall at the moment `rst_n` falls, not at a clock
edge, because the held testbench requires both low at every clock edge at
which `rst_n` is low. They fall two edges before the logic behind them is
reset, so no transfer is taken by logic in reset, and a record taken at
the edge nearest the fall is whole. The interface's Resets section states
the behaviour, and the integration notes say what the chip must do: `rst_n`
stays low for at least four rising edges of a running `clk`.

- Directed simulations (`tb/directed`) use a synchronizer model that lets a
  chosen bit resolve one receiving edge late, which plain RTL simulation
  never shows. `make directed` passes all four tests on the sources, and
  `make directed-fault` sees each fail on release 1.3's sources with its
  expected line (run 39). Both run in CI. `make directed-figures` and `make
  directed-line-margin` give the target-word waits and the line-start rule
  that the interface states.
- The four-state simulation of the held testbench showed the core's unknown
  state before its first reset edge tripping the design's assertions, which
  now run only once the reset is known.
- In shift, `scan_en` meets setup by +15.72 ns and hold by +0.19 ns (run 41).
  Its path to `scan_out` gets two cycles, on the rule that the tester
  strobes `scan_out` only in a cycle that began with `scan_en` at its new
  value, which the own scan check asserts at every strobe and fails on when
  the bench strobes early (`make check-scan-fault`). The TAP's clock gates on
  `tck` keep their tie. The flow had built `scan_en`'s tree without its
  setup, 35 levels and 13 ns, and now bounds it (run 40).
- The interface and specification were corrected where they were false or
  silent: one wait state for every target word, 8 `hclk` cycles after a
  register write, the line start behind a line of one pixel (2,215 cycles),
  five waiting line events, a configuration change at least 5 `hclk` cycles
  before the line's first beat, and the other gaps listed in the change log.

Sign-off: run 42, `make signoff RECORD=1` on a clean checkout of bf40039,
gave SIGNOFF PASS with 30 checks (DRC with the kit's extra rules included)
and all eight own checks passing on the same layout, in 108 minutes, and
its figures are in `runs/signoff.csv`. `make check-faults` ran on the same
final DEF in the working build (run 41). Run 43, `signoff run --release` on
a clean checkout of the release commit fe7278d, rebuilt the layout byte for
byte and gave SIGNOFF PASS at the release bars with 31 checks, the record
check among them. It ran the command alone, so the own checks were not
repeated there. The commits between bf40039 and fe7278d change documents,
records and CI checks, not the layout, and the commits after fe7278d only
records and documents. `eco/trial-1.3` runs only at release 1.3's commit f6c41e0, and
`eco/1.2.1` and `eco/trial` at the commits of releases 1.2 and 1.2.1.

## Release 1.3 (released, commit f6c41e0)

Release 1.3 is the next full-mask revision after release 1.2.1. It folds
release 1.2.1's metal-only fixes into the sources and uses the new masks to
widen the thinnest margin that 1.2 left, the clock skew.

- RTL and bench. `eco/1.2.1/rtl.patch` and `eco/1.2.1/bench.patch` are
  applied to `rtl/`, `tb/ace_tb.sv` and `design.json` exactly as released,
  for design review rows 29 to 32, and the bench equals the held bench of
  release 1.2.1. The TAP's IDCODE is `32'h3ACE0001` (version 3), given to
  every bench run by `+idcode=` in the run list and read from the RTL by
  the own MBIST and four-state checks. The AHB ID register is unchanged.
- Release 1.2's defects stay in view. A copy of the sources with the
  `mbist.v` and `regs.v` changes taken back
  (`tests/cases/release_1.2_defects.patch`, which keeps the IDCODE and the
  run list) must fail exactly release 1.2.1's three bench cases, each on its
  own defect, while every run passes on the sources (`make
  defects-cases-fault`), and the own MBIST check's queued run must fail on a
  netlist synthesized from the copy (`make check-mbist-queue-fault`). Both
  run in CI. The queued run through the TAP is now part of every `make
  checks`, and its fault of every `make check-faults`.
- Outline, taps and pins. `make check-pins` compares every pin and the
  outline of the hand-off LEF with release 1.2's abstract
  (`eco/1.2.1/views/ace_top.lef`, which the ECO left unchanged) and fails on
  a copy with one pin moved or deleted (`make check-pins-fault`, in CI). All
  218 pins and the outline are equal.

The clock tree was planned from a measurement of release 1.2's tree (run
30). With the 5% derates the skew is `0.1 Lmax + 0.95 S`, with `Lmax` the
latest arrival and `S` the spread over both edges, without derates: release
1.2 had 0.224 ns of derate on an `Lmax` of 2.42 ns and 0.363 ns of spread.
The new tree is 9 to 12 cells deep instead of 24 to 33, since no buffer
spacing is forced and the slew aim at slow is 0.16 ns. It is built of
`sg13g2_buf_8` and `sg13g2_buf_16` alone, which pass both edges within 1 ps
at their rated loads, where `sg13g2_buf_4` passes a rising edge 44 ps late.
Its own skew bound is 0.08 ns, and the router's tree repair evens it out
again on the global routes, whose estimate came within 0.04 ns of the routed
tree, before the limits and hold are repaired once more. The unit and
register-group gates stay beside their registers, each SRAM keeps its own
buffer ahead of its clock pins, and the upper half of the tree's levels
takes the tree builder's double-spacing rule. The specification's Clock tree
and gating section gives the plan, and runs 31 to 34 the layouts:

| tree design (run) | measured cause | insertion / skew at slow, routed, derates (ns) |
|---|---|---|
| release 1.2's settings on the new RTL (31) | | 2.715 / 0.614 |
| 1, shallow tree with a skew bound of 0.08 ns (31) | 24 to 33 cells deep, 0.27 ns of derate | 2.188 / 0.545 |
| 2, balance on the global routes (32) | placement estimates 0.23 ns kinder than the routed tree | 2.196 / 0.551 |
| 3, buffers that pass both edges alike, with 2 (33) | the falling edge 0.05 to 0.18 ns ahead of the rising one | 2.183 / 0.492 |
| kept, in the working build, with port buffers and hold repaired again (34) | | 2.173 / 0.485 |

Every tree was judged on the global routes (`make clock-grt`) before it
was routed, and each routed tree by the own clock check and the clock sink
report (`make clock-branches`). Each edge alone now spreads over about
0.44 ns with derates. Over both edges the kit's clock gate, of one size
only, sets the limit: it passes a rising edge about 0.04 ns later than a
falling one, and the register groups' two-gate paths hold both the latest
rising edge and the earliest falling one. After three designs the skew of
0.485 ns missed the target of 0.45 ns by 35 ps and stood in `tb/pending`
with that reason. It is 0.102 ns under release 1.2.1's 0.587 ns, and every
other figure of 1.2.1 holds, so 1.3 is released with it open. The larger
tree buffers cost about 4 mW of standard-cell power, which leaves 1.3 mW
under the 63.5 mW bar.

Release 1.3's hand-off views are in `views/` at its commit. The integration notes give what changed for the chip
(every layer, the same pins and outline, IDCODE 3, new timing views and
clock insertion ranges) and what the chip reruns. A trial metal-only ECO on
the 1.3 layout (`eco/trial-1.3`, run 35) shows that the ECO stage works on
the new mask set.

`eco/1.2.1/`, `eco/trial/` and `signoff/ace_eco_trial.toml` stay as the
records of release 1.2's layout. Their netlist patches name release 1.2's
synthesized, tree and repair nets, so they run only from the commits of
releases 1.2 and 1.2.1 (see Rebuilding earlier releases). At 1.3's commit
`make signoff` signs off release 1.3 alone.

Sign-off: run 36, the first whole run of 1.3 with `--record` on a clean
checkout of f5dd2d4, gave SIGNOFF PASS with 30 checks (DRC with the kit's
extra rules included) and all eight own checks passing, in 120 minutes, and
its figures are in `runs/signoff.csv`. Run 37, `make signoff RELEASE=1` on a
clean checkout of the release commit f6c41e0, rebuilt the layout byte for
byte and gave SIGNOFF PASS at the release bars with 31 checks, the record
check among them, and the own checks passed after it. The own checks on
damaged inputs ran on run 36's layout (`make check-faults`).

Open at release 1.3: the clock skew target of 0.45 ns (0.485 ns), met in
release 1.4, and the placed-cell target of release 1.1 (65,007 with the
spares apart against at most 62,000).

## Release 1.2.1 (released, commit 1f8b7ab)

Release 1.2.1 fixes two defects that a user can see at the ports, found by
reading the RTL against the interface, as a chip team fixes a block after
its base masks are made: a metal-only ECO on release 1.2's routed database,
with the RTL and testbench changes as patches, its own sign-off
configuration and its own hand-off views. Everything of the revision is in
`eco/1.2.1/`. The frozen RTL, bench and flow scripts stay as they are, so
`make` still rebuilds release 1.2's database, and the ECO is applied to it.

- Target library (major). A target pair written right after a CTRL.LIB
  write-back, or in the first cycles after `hresetn` alone, got OKAY and
  went to half 1 while a line that started in those cycles read half 1,
  because PENDING compared CTRL.LIB with the half the core used, not with
  the half it had already taken for its next line. The fix holds every
  target write in wait states while the core is up and a configuration
  transfer is due or in flight, and for two `hclk` cycles after its
  acknowledge (two flops and six gates). A write while the core is in
  reset or in MBIST still gets ERROR at once. Design review row 15, which
  called the `hresetn` case safe, is corrected.
- MBIST (minor). A start written to 0 and to 1 again during a run was lost,
  because the re-arm flag cleared in every cycle of the run rather than when
  the run began. The fix clears it when a run begins (three gates). The
  review of the fix found that the queued run then began one cycle after
  done rose and cleared the fail bits in that cycle, so the TAP could take
  done with no fail after a failing run (row 32): the fail bits now stay
  until the next run ends (two gates).
- The TAP's IDCODE is `32'h2ACE0001` (version 2), so a tester can tell the
  revised block from 1.2. The AHB ID register is unchanged. The interface
  also corrects three statements that the RTL of every release contradicts
  (an odd target word that gets ERROR may have been written, CLAMP and PROTO
  come back from the core after `hresetn` alone, and target writes no
  longer get OKAY before CORE_READY reads 1).

The bench patch folds three cases into existing runs, so the bench keeps
its twelve runs (19 s against 14 s): a sweep of the write-back against a
line start (31 offsets), a sweep of the end of `hresetn` alone (33
offsets), and a queued MBIST run with MBIST_STATUS read between the runs
and after the second. Run 26 shows that exactly these three fail on release
1.2's RTL, each on its defect, and that every run passes on the patched RTL.
Since release 1.3 CI shows the same on a copy of the sources with release
1.2's defects rebuilt (`make defects-cases-fault`). Sign-off's gate
simulation passes them on the synthesized patched RTL and on the ECO's
netlist. A review of the fix from the interface and the failing cases
gives rows 29 to 35 of the design review.

The netlist patch `eco/1.2.1/netlist.eco` was written by hand from the
synthesized patched RTL (run 27). It uses 13 spare cells of clusters 27 and
31 and moves 11 load pins, four of them to swap two IDCODE capture gates.
The two spare flops join the register block's ungated `hclk` leaf (3 sinks
before, 5 after), the `hresetn` tree and `scan_en`, and are stitched into
scan chain 7 ahead of the `dirty` flop, which grows from 258 to 260 flops.
Every joined net keeps the fanout limit of 8. The ECO's sign-off
configuration `eco/1.2.1/signoff.toml` includes the specification's limits,
names the patched sources and their synthesis, so that equivalence and the
RTL check prove the ECO's netlist against the fixed RTL, and has a
`[frozen]` table that starts from the 1.2 layout and keeps the base layers,
placement, pins, pin order and outline and the layers above Metal5, with
goals of no cell added, removed, resized or moved. The own checks run on the
ECO's layout too (`make eco-checks ECO=1.2.1`): the scan shift through the
chains at their new lengths, the four-state simulation and MBIST through
the TAP with 1.2.1's IDCODE and the queued run, clocks, gating, power,
utilization, and the spare check, which lists the used spares, holds them
to the patch and every other spare to its ties, and reports the reach that
the untouched clusters keep. The spare table of 1.2.1 has a column for use
(design review row 28).

![Release 1.2.1's ECO region: the 34 nets that the netlist patch names in yellow and its 13 used spares in green, cluster 27 at the bottom right of centre and cluster 31 at the top](eco/1.2.1/layout.png)

The picture, drawn by `make eco-picture ECO=1.2.1` from the ECO's routed
DEF, shows the window that holds every pin of the patched nets, about 270
by 290 um at the middle of the south edge. The nets run from the two
clusters to the register block, the MBIST controller and the TAP, and to
the clock leaf, reset and scan enable nets that the two flops join.

The hand-off views of 1.2.1 are in `eco/1.2.1/views/`, held by the rebuilt
check of the ECO's configuration. Release 1.2's were in `views/` up to
release 1.3, and its LEF abstract, which the ECO left unchanged, is also
`eco/1.2.1/views/ace_top.lef`. The
integration notes give what changed for the chip (Metal1 to Metal5 and
their vias on 44 nets; the same LEF) and what the chip reruns.

The trial ECO of release 1.2 (run 24) stays out of `make signoff`. It
changes no function and is not released, and release 1.2.1 covers every
step that it showed and the ones it did not (a spare flop on a clock leaf
and a scan chain, a functional patch). Its configuration
`signoff/ace_eco_trial.toml` and patch stay, so that `make eco ECO=trial`
and `signoff run signoff/ace_eco_trial.toml` repeat it.

Sign-off: run 28, the ECO configuration's first whole run with
`--record` on a clean checkout of dea217c, gave SIGNOFF PASS with 31 checks
(DRC with the kit's extra rules included) and all eight own checks passing
on the ECO's layout, and its figures are in `runs/signoff.csv`. Run 29,
`make signoff RELEASE=1` on a clean checkout of 1f8b7ab, rebuilt both
layouts byte for byte and gave SIGNOFF PASS at the release bars for
release 1.2 (31 checks) and 1.2.1 (32 checks, frozen and goals included),
with the own checks passing on both layouts (16 of 16). The own checks on
damaged inputs ran on the ECO's layout in the working build (`make
eco-check-faults ECO=1.2.1`).

Open, as listed in `tb/pending`: the placed-cell target of release 1.1,
65,476 with the spares apart against at most 62,000 (see Release 1.1).

To rebuild release 1.2.1 and release 1.2, see Rebuilding earlier releases.
At its own commit `make signoff RELEASE=1` repeated run 29 until the held
testbench became release 1.2.1's.

## Release 1.2 (released, commit 181eec0)

Release 1.2 puts spare cells into the base layers of release 1.1 and shows
that a metal-only change can reach and use them. The RTL stays at its
freeze, and the outline, pins, supply taps and floorplan are release 1.1's.
The specification's Spare cells section gives the plan: the mix of each
cluster and what each cell is for, a clock gate in every cluster, a grid of
80 clusters over the floorplan's logic regions clear of the macros' pin
access, the wire-only gap and the clock trunk, the tie-off and the cost
(1,840 cells, 26,563 um2, 0.76 points of utilization, 0.33 uW of leakage).

- The flow places the clusters ahead of global placement
  (`flow/spares.tcl`), fixed and dont_touch, with every input on the
  cluster's tie cells and every output open, and removes the cells that
  drive nothing: twelve inverters, ten of them left in release 1.1.
- The repair after the tree keeps 0.06 ns more hold margin at the SRAM
  clock pins, which keeps hold at fast at +0.074 ns (run 22).
- The own spare check (`make check-spares`, in `make checks`) reports the
  spares of each type and the clusters, measures the largest distance from
  a logic cell to a full cluster, and checks ties, open outputs, scan
  chains, clock nets and fixed placement. It fails on a layout without the
  north-west cluster (258.8 um) and on one with a spare input off its tie
  (`make check-spares-fault`, also in CI).
- The hand-off has the spare table `views/ace_top_spares.csv`, generated by
  `scripts/spare_table.py` from the final DEF and held by the rebuilt
  check, and the integration notes' section on metal-only changes. Both
  layout pictures mark the clusters.
- The metal-only ECO stage (`make eco ECO=NAME`, `flow/eco.tcl`) applies a
  netlist patch from `eco/NAME/netlist.eco` to the final database and
  reroutes the touched nets. Its trial (run 24, not released) drove one
  lane 0 net again through two spare inverters with sign-off configuration
  `signoff/ace_eco_trial.toml`, whose `[frozen]` table keeps the logic but
  for the inverter pair, the base layers, placement, pins and outline, and
  the layers above Metal5. Every check of the layout and the function
  passed, frozen included (0 cells added, moved, resized or removed, 4 nets
  rerouted). The first run failed the record check alone, because a
  configuration's first run must write its figures with `--record` and it
  was started without. The second run, with `--record`, gave SIGNOFF PASS
  with 30 checks, and its figures are committed in `runs/signoff.csv`.

Open, as listed in `tb/pending`: the placed-cell target of release 1.1,
65,476 with the spares apart against at most 62,000 (see Release 1.1).

To rebuild release 1.2, see Rebuilding earlier releases. At the commit of
release 1.2, `make eco ECO=trial` repeats the trial ECO's layout.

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

Open at release 1.1, and still open in 1.2:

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

To rebuild release 1.1, see Rebuilding earlier releases.

## Release 1.0

Release 1.0 is commit b379d62 (see `CHANGELOG.md`), the released design
until release 1.1. Its figures stand in release 1.1's change log entry. Run 08, `signoff run signoff/ace.toml --release` on
a clean checkout of that commit, gave SIGNOFF PASS at level `ace` with 31
checks passing, and the own checks passed on the same layout. Run 09, a
second whole `make signoff` on a clean checkout of b379d62 in an empty
build folder, rebuilt it from the RTL to the GDS and the views and gave
SIGNOFF PASS again, with a final DEF byte for byte that of runs 07 and 08.

To rebuild release 1.0, see Rebuilding earlier releases.

## Rebuilding earlier releases

The held testbench is release 1.2.1's, which releases 1.3 and 1.4 keep,
while `tb/ace_tb.sv` at every commit before release 1.3 is older, so a
sign-off run at those commits fails the lock check in every configuration. An earlier release is rebuilt from its
commit and checked against the recorded checksum of its final DEF: check
out the commit, link `build/` to an empty folder and run the command below.
Run 38 rebuilt each final DEF so, release 1.2 at 1f8b7ab and without the
views of 1.1 and 1.0, and every recorded checksum matched.

| release | commit | command | final DEF (SHA-256) | signed off in |
|---|---|---|---|---|
| 1.4.2 | a0cef25 (or 7724be8) | `make final views` | `5312935a...` | runs 48 and 49 |
| 1.4.1 | 24a75bb (or fe01b43) | `make final views` | `bbbaf8bd...` | runs 45 and 46 |
| 1.4 | fe7278d (or bf40039) | `make final views` | `a57b348e...` | runs 42 and 43 |
| 1.3 | f6c41e0 (or 2c7841d) | `make final views` | `b1539c54...`, rebuilt again at 2c7841d for run 40 | runs 36 and 37 |
| 1.2.1 | 1f8b7ab | `make final views`, then `make eco-release ECO=1.2.1` | `build/eco/1.2.1/final/ace_top.def`, `900d8369...` | run 29 |
| 1.2 | 181eec0 (or 1f8b7ab) | `make final views` | `092415a1...` | runs 25 and 29 |
| 1.1 | b9c3bf2 | `make final views` | `9a5fbcf6...` | run 21 |
| 1.0 | b379d62 | `make final views` | `a5141bca...`, first recorded in run 38 | run 08 |

## State

The RTL of release 1.1 is frozen again: release 1.1 reopened release 1.0's
freeze (commit 76aa64f) only for the changes that the specification's Recovery
section names, the last of which is commit 9ccc7ff (the multipliers), and the
commit "Freeze the RTL of release 1.1" closes it. The outline stays release
1.0's: a die of
2,347.13 x 1,584.83 um, which 53% utilization of the synthesized cells and
macros gives, with the ten supply taps that the specification's limits hold.
An RTL change needs a reason from a report, a review or a failing test,
stated in its commit. Release 1.2 changes no RTL. Release 1.2.1 changes it
by a patch, `eco/1.2.1/rtl.patch`, for the two defects and review row 32.
Release 1.3 folds that patch into `rtl/` as released, for design review rows
29 to 32, and raises the IDCODE to version 3 for the new mask set. Release
1.4 changes `rtl/` for the faults in its section, each commit giving the
failing case, and raises the IDCODE to version 4. Releases 1.4.1 and 1.4.2
change no RTL. The layouts of earlier
releases are rebuilt from their own commits (see Rebuilding earlier
releases).

Closed in run 49 for release 1.4.2, with the figures of its record run 48
on a clean checkout of 7724be8, as in runs 45 and 46 for release 1.4.1, runs 42 and 43 for release 1.4, runs 36
and 37 for release 1.3 and runs 29 and 25 for releases 1.2.1 and 1.2,
except where an item says otherwise:

- Function: the testbench's twelve runs compare every record with the
  reference model and pass in both simulators. Coverage and gate-level
  simulation of the synthesized and final netlists pass. The MBIST run
  plants stuck cells and bridges between neighbouring bits in the SRAM
  models and checks that MBIST_STATUS names exactly the faulty SRAMs. The
  workload run fails if its cycles per pixel move more than 1% from 1,776,
  the basis of the half-rate pace. Every record's cycle is checked against
  the schedule model wherever the sink is ready (run 20).
- Mutants: met in runs 20, 21, 23, 25, 28, 29, 36, 37, 42, 45 and 48 with the exact record timing checks, 26 of 30
  caught over all modules (bar 26) and 16 of 20 in control logic (bar 14),
  as in release 1.0. None of the eight survivors changes what the interface
  lets a test see; the specification's Status section gives each reason.
  Run 17 caught 25 of 30 with the bench of release 1.0.
- Timing in all four modes at slow and fast with 5% OCV, clocks (latency,
  slew, port skew), electrical limits, constraints and exceptions.
- Layout: placement, macros, grid, routing, antennas, static IR drop, LVS,
  and DRC with the kit's deck, its extra rules included in runs 23, 36, 42, 45 and 48. 0
  violations; the density rules were not checked, since the block has no
  metal fill.
- Equivalence of the final netlist with the synthesized one and with the
  RTL, crossings and structure. For 1.2.1, equivalence of the ECO's netlist
  with the synthesized patched RTL and the RTL check against the patched
  RTL, and the frozen check against release 1.2's layout with no cell
  added, removed, resized or moved.
- Decap: 1.50 nF (430 pF/mm2 of core) placed before detailed routing by the
  drop map, with DRC, LVS and timing clean (runs 06 and 07).
- The project's own checks on the final netlist: scan shift through all
  eight chains (7,484 flops in 1.4, 7,460 in 1.2.1 and 1.3, 7,458 in 1.1
  and 1.2, 7,612 in 1.0), with `scan_en` low for three cycles and every
  strobe held to the shift constraints' rule from 1.4, a four-state simulation with no unknown control output after
  reset, MBIST through the TAP on all 11 SRAMs with two planted faults
  reported and, from 1.3, a queued run, clock insertion and skew at slow,
  typical and fast, gating, power ratios, utilization, from 1.2 the
  spare cells and, from 1.4.1, the spread of each group synchronizer's bits
  at its flops in every mode, from 1.4.2 with the changes that resets launch
  through reset pins. Each of them fails on a damaged input (`make
  check-faults`, run on release 1.4.2's final DEF in the working build, run
  47; the spare check's
  part, the group check's part on the placed layout and the queued run's
  fault also run in CI).
- The directed crossing and reset tests pass on the sources and fail on
  release 1.3's, and the runs with a bit two edges late fail as the group
  bound's reason says (`make directed`, `make directed-fault`, `make
  directed-skew`, runs 39 and 44 and CI).

The pending list (`tb/pending`) holds one open item: release 1.1's cell
target, with release 1.4.2's figure. Release 1.4.2 meets the hold bar of
+0.045 ns that release 1.4.1 missed. Design review rows 45 and 46 stay open
as the review table says. Rows 47 and 48 are closed by release 1.4.1, and
row 50 by release 1.4.2.

The hand-off views of the 1.4.2 layout are committed in `views/`: the LEF
abstract, Liberty at slow, typical and fast, each from a timer session of
its own, the SDC of each mode as the timer writes it, the spare table, and
the checksums of the GDS, netlists and SPEF. Sign-off's rebuilt check held
each of them equal to the rebuilt one in run 48. The LEF abstract keeps 1.0's outline, pins and
supply straps (`make check-pins`).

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
own target of 62,000, which stays open (see Release 1.1), release 1.2
places 65,476 with its 1,840 spare cells counted apart, release 1.3
65,007, release 1.4 66,377, release 1.4.1 65,160 and release 1.4.2 66,123.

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
- An even target word decided in the few `hclk` cycles after `rst_n` falls
  can get OKAY, since the core reset begins two `clk` edges later and then
  crosses to the register block. Its odd word gets ERROR, so the library
  does not change, and the interface says so, but no bench run covers that
  window. Nor does any run cover an odd word that gets ERROR although its
  pair was written.
- `s_axis_tready` and `m_axis_tvalid` fall with `rst_n` itself, not at a
  clock edge, because the held testbench requires both low at every edge at
  which `rst_n` is low. A neighbour that samples the fall may take either
  level, and its own flop may go metastable (design review row 45).
- `rst_n` must stay low for four rising edges of `clk`. A shorter pulse or a
  glitch can reset one of the two reset synchronizers and not the other, or
  neither, and a beat can then be taken twice. Nothing in the block enforces
  the pulse, and no test applies one (rows 45 and 46).
- The synchronizer model of the directed tests delays a chosen bit by one
  or two edges on every change, and every input by one fixed delay, and
  runs without cell delays; it does not draw the skew at random for each
  event.
- The group check takes the hold time of each first stage as zero, which
  the kit's negative hold times only make safer, and times the layout on
  the own extraction at nominal RC, not on sign-off's corner parasitics.
  For a change that a reset launches it takes the earliest bit at the
  reset's start, which only widens the span it measures.
- Sign-off times no change through a reset pin, and the reset bounds from
  `hresetn` and `trst_n` stand only in the flow's constraints, so only the
  own group check holds a layout to them. The 1.1 ns that the reset bound's
  reason leaves for the clear-to-output delays is no bound: the group check
  measures the whole change, and nothing in the constraints holds that arc.
- Synthesis reads the constraints without the group bound and the reset
  bound, so only the layout's repairs see them. They have no logic to act
  on, but a change that put logic on those wires would go to synthesis
  unbounded.
- The held testbench times every line start at 2,207 cycles, and no run
  times a line start behind a line of one pixel, where the interface gives
  2,215.
- The two cycles from `scan_en` to `scan_out` in shift rest on the tester's
  strobe rule, which the own scan bench asserts for its own strobes only.
- Decap goes where the flow's drop map, with default switching activity,
  puts it: 65% of it lies in the lanes, the rotation and score units and the
  ring's read side, and the rest in the other units and the clock tree.
- Release 1.0 places the score unit in the south-west corner, under the
  ring column; release 1.1 fences it under the FIFO, between the rotation
  unit and the FIFO, as the specification's Floorplan section plans.
- The rtl check proves 25,432 of 25,717 compare points in 1.1 (25,724 of
  26,179 in 1.0) and covers the other 285, products inside the lane
  multipliers, by 20,000 random cycles.
- In 1.1 the worst setup path runs through the lanes' pivot merge into the
  rotation unit's second multiplier (67 ps over the 1.1 target, run 17).
  In 1.2 the worst runs inside lane 1, from its issue walker's phase to
  its multiplier's coefficient, 125 ps over the target (run 23).
- Clock skew with derates at slow is 0.431 ns in 1.4.2, 19 ps under release
  1.3's target of 0.45 ns, with 1.3's tree settings (0.448 ns in 1.4.1,
  0.439 ns in 1.4, 0.485 ns in 1.3). Two other layouts of the group bound
  read 0.477 and 0.533 ns (run 44), so the target rests on the placement,
  not on the tree's design. The kit's
  one clock gate still passes the rising edge about 0.04 ns after the
  falling one (run 33).
- The tree is balanced again by the router's tree repair on the global
  routes, whose estimate came within 0.04 ns of the routed tree on the
  layouts of runs 31 to 34; that calibration is not a model, and a later
  layout may land on either side of it.
- The hold margin that the repair keeps at the SRAM clock pins (0.06 ns more
  than elsewhere) rests on the difference between the repair's estimate and
  sign-off's that runs 22, 23 and 34 measured, not on a model of it.
- The standard-cell power at full load is 61.1 mW in 1.4.2, 2.4 mW under its
  bar (61.0 mW in 1.4.1).
- The flow times the functional mode alone, where the hold of `rst_n` is
  cut, so no repair sees its shift-mode hold on `rst_n` to `u_clk_reset`'s
  first stage. Release 1.4.1 missed the hold bar there by 3.5 ps; release
  1.4.2 meets it by 6.5 ps on the same path, which placement alone moved.
- The spare check measures the distance from each logic cell's centre to a
  cluster's centre; the cells of a cluster lie within about 23 um of it.
- Release 1.2.1's ECO joined two spare flops to an `hclk` leaf and stitched
  them into a scan chain, but no change has yet used a spare clock gate or
  a flop on a lane leaf, and no check lists, for each cluster, a clock net
  one level above the leaves and a leaf gated only by its unit's gate
  (design review rows 22 and 23).
- The library-race cases accept either half near the line start, where the
  interface leaves the order free, so a design that always took one side
  there would pass. Their offsets are about 30 ns apart outside the dense
  part of each sweep, PENDING is read after each pair and after the line
  but not in between, and the write of one beat of one slot shows in the
  records only through one pixel's detections.
- The queued MBIST case tells the two runs apart by done and by their
  length alone, since both fall in one BIST session with the same planted
  faults. The fail bits' race of design review row 32 needs the TAP's
  synchronizer to catch a done of one `clk` cycle, which no bench forces;
  the fix rests on the RTL and on equivalence.
- The wait of a target write after a register write (8 `hclk` cycles) and
  the line-start margin of a configuration change (5 `hclk` cycles) are
  measured by `make directed-figures` and `make directed-line-margin`
  without cell delays, with crossing delays set by hand, and no pass or
  fail test holds them (design review row 34). The line-start margin holds
  with 2.2 ns of one-way crossing delay by only 0.07 ns; release 1.4.1's
  layout had at most 0.88 ns, and on release 1.4.2's the group check finds
  every bit of `u_regs.u_sync_to_clk`, setup included, ahead of the `clk`
  edge at its first stage at slow (0.004 ns after it in release 1.4.1).
- The netlist patch was written by hand from the synthesized patched RTL.
  Sign-off's equivalence and RTL checks prove it, and the gate simulation
  runs the patched bench on it, but nothing derives it.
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
  on its mutant, the directed crossing and reset tests on the sources and
  on release 1.3's, the directed runs with a bit two edges late and their
  verdict's fault run, the flow through global
  placement, equivalence of the placed netlist with the RTL, early sign-off,
  the floorplan and scan check and the SRAM tie check, each also on a
  damaged copy, the utilization of the frozen outline, the spare check
  on the placed DEF and on its damaged copies, the group synchronizer check
  on the placed DEF and on constraints without the group bound or the
  reset bound, the pins of the hand-off LEF
  against release 1.2's and on two damaged copies, release 1.2.1's three
  bench cases failing on a copy of the sources with release 1.2's defects
  and passing on the sources, and the own MBIST check's queued run failing
  on a netlist synthesized from that copy. It ends with a line `N passed,
  N failed`.
- `make signoff` builds the layout to GDS and its hand-off views from the
  checkout, then runs the sign-off command with every check
  (`signoff/ace.toml`) and the project's own checks on the layout.
  `RECORD=1` writes the figures to `runs/signoff.csv`, and `RELEASE=1` holds
  the run to the release bars and to that record. `make signoff-eco
  ECO=NAME` signs off an ECO's layout with its own configuration.
- `make clock-branches` writes one line for each clock sink of the routed
  layout with its arrivals on both edges, with and without derates, its
  gates and leaf driver (`scripts/clock_sinks.tcl`), and a breakdown of the
  skew by edge, gate level, unit, distance and SRAM pins. `make clock-grt`
  does the same on the layout and parasitics that the global route stage
  writes, to judge a tree before detailed routing, and `make
  clock-branches-fault` shows the breakdown stopping on a line cut short.
- `make directed` runs the directed simulations of `tb/directed` on the
  sources, in which the synchronizer model lets chosen bits resolve one
  edge late, and `make directed-fault` runs them on release 1.3's sources
  (rebuilt by `tests/cases/release_1.3_sources.patch`, which `make
  directed-patch` writes) and passes only where each fails with its
  expected line. `make directed-skew` runs five cases with one bit of a
  group two edges late (`+late2`), which the group bound rules out, and
  passes only when each fails with exactly its expected lines, and `make
  directed-skew-fault` shows that verdict reporting misses on runs that
  pass. `make directed-figures` and `make directed-line-margin` print the
  target-word waits, the reset delays and the line-start margin, with
  every synchronizer input delayed by `DIRECTED_DELAY` ns.
- `make check-pins` compares the pins and outline of `views/ace_top.lef`
  with release 1.2's abstract, and `make check-pins-fault` shows it
  failing on a copy with a pin moved and one with a pin deleted.
- `make defects-cases-fault` runs the bench on the sources and on a copy
  with release 1.2's defects rebuilt (`make defects-source`), and `make
  defects-synth` synthesizes that copy for the own MBIST check's queued-run
  fault (`make check-mbist-queue-fault`).
- `make views` writes the hand-off views to `build/flow/views`: GDS, LEF
  abstract, Liberty and SPEF at slow, typical and fast, the netlist with and
  without supplies, the SDC of each mode, the spare table, and the checksums
  of the GDS, netlists and SPEF. The LEF, Liberty, SDC, spare table and
  checksums are committed in
  `views/`, and sign-off holds them equal to the rebuilt ones.
  `make update-views` copies them there after a change of layout.
- `make integration-tables RUN_NAME='run 23'` writes the pin, clock, supply
  and power tables of the integration notes (`doc/integration_tables.rst`)
  from the final DEF, the constraints, a sign-off output (`SIGNOFF_OUT`) and
  the own checks (`CHECK_DIR`). `make integration-tables-fault` shows it
  stopping on a DEF without pins and on an IR file with a line cut out.
- `make check-faults` runs each own check on a damaged copy of its input
  and fails unless every one of them fails. Its scan part, `make
  check-scan-fault`, runs the scan bench with a strobe in the cycle in
  which `scan_en` changes.
- `make check-groups` times the paths into every group synchronizer's first
  stages in each mode at slow and fast, and in the flow's constraints, with
  the paths of each reset into the flops behind them and, with the arcs
  through reset pins traced, each reset's change to the first stages, on
  the final layout or, with `CHECK_SPEF=estimate`, on the placed one. `make
  check-groups-fault` shows it failing on constraints without the group
  bound, on one first stage's wire made slow, on constraints without the
  reset bound and on a slow wire into one reset pin.
- `make check-spares` checks the spare cells of the final layout, and `make
  check-spares-fault` shows it failing on a layout without one cluster and
  on one with a spare input off its tie.
- `make eco ECO=NAME` applies the metal-only patch `eco/NAME/netlist.eco` to
  the final layout and writes the new layout to `build/eco/NAME/final`, and
  `make eco-views ECO=NAME` its hand-off views, which `make
  eco-update-views ECO=NAME` copies into `eco/NAME/views`. `make eco-source`
  and `make eco-synth` apply the ECO's RTL and bench patches to a copy in
  `build/eco/NAME/source` and synthesize it, and `make eco-release` does
  all four. `make eco-checks ECO=NAME` runs the own checks on the ECO's
  layout, and `make eco-cases-fault ECO=NAME` runs the ECO's new bench cases
  on the patched RTL and on the frozen one. The patches in `eco/1.2.1` and
  `eco/trial` run only at the commits of releases 1.2 and 1.2.1, and `make
  eco ECO=trial-1.3` repeats the trial on release 1.3's layout, at release
  1.3's commit f6c41e0 only, since its patch names that layout's nets.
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
- `make picture` draws `doc/layout.png` and `doc/layout_units.png`, with a
  white cross at each spare cluster. The second needs ImageMagick to reduce
  its colours.
