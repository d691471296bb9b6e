# Change log

## 1.4.2 (2026-12-25, released)

New layout of release 1.4's RTL whose constraints also bound each reset's
path to the reset pins of the flops whose bits cross in a group. Released
in run 49 (SIGNOFF PASS at the release bars, 31 checks, release commit
a0cef25), with the figures of record run 48 (commit 7724be8, the same
layout); release 1.4.1's from run 45 beside them.

| figure | 1.4.1 | 1.4.2 |
|---|---|---|
| paths from a reset to the reset pins behind a group synchronizer | recovery check of the release only | 4.0 ns from the reset's start, seen by placement and repair |
| widest reset change at the first stages, slow | not checked | 1.376 ns against 7.518 ns (`hresetn`) (own check) |
| widest group at its flops, slow | 1.040 ns against 7.518 ns | 1.056 ns against 7.518 ns (own check) |
| setup at slow / hold at fast | +0.591 / +0.0415 ns | +0.514 / +0.0515 ns |
| clock insertion / skew with derates at slow | 2.029 / 0.448 ns | 2.025 / 0.431 ns |
| standard-cell power at full load, typical | 61.0 mW | 61.1 mW |
| flops behind clock gates | 96.4%, 7,276 of 7,546 | 96.4%, 7,276 of 7,546 |
| utilization / spare reach | 52.02% / 139.0 um | 52.02% / 141.6 um |
| placed cells, spares apart | 65,160 | 66,123 |

- Constraints: `set_max_delay 4.0 -ignore_clock_latency` from `clk` to the
  reset pins of the eight flops behind `u_regs.u_sync_to_hclk` in func and
  bist (the core reset from its synchronizer's edge), with its written
  reason; in the flow's constraints, the same bound after the pin budgets
  from `hresetn` to the four flops behind `u_regs.u_sync_to_clk` and from
  `trst_n` to the three behind `u_mbist_sync`, since sign-off's limits allow
  no maximum delay over 7.5 ns and a bound from a pin counts its budget.
  Synthesis reads neither, and its netlist is release 1.4's.
- Own checks: the group check lists the flops behind every first stage,
  times the paths into their reset pins, and traces each reset's change to
  the first stages through the arcs of the reset pins; it also times the
  flow's constraints. Its fault runs add release 1.4.1's constraints and a
  slow reset wire into `config_req`.
- Hold at fast meets the bar of +0.045 ns again, and its row leaves
  `tb/pending`.
- Documents: the specification states the reset bound and its reason under
  Clocks, design review row 50 is closed, and the integration notes
  describe release 1.4.2.

## 1.4.1 (2026-12-25, released, replaced by 1.4.2)

New layout of release 1.4's RTL whose constraints bound every path into a
group synchronizer's first stages. Released in run 46 (SIGNOFF PASS at the
release bars, 31 checks, release commit 24a75bb), with the figures of
record run 45 (commit fe01b43, the same layout); release 1.4's from run 42
beside them.

| figure | 1.4 | 1.4.1 |
|---|---|---|
| paths into the group synchronizers' first stages | crossing bound of 7.5 ns | 1.5 ns, seen by placement and repair |
| paths from `rst_n` into the reset synchronizers | 7.5 ns | 1.5 ns |
| widest group at its flops, slow | not checked | 1.040 ns against 7.518 ns (own check) |
| target-word wait after a register write | 8 `hclk` cycles, 9 for long crossing paths | 8 `hclk` cycles |
| setup at slow / hold at fast | +0.598 / +0.098 ns | +0.591 / +0.0415 ns |
| clock insertion / skew with derates at slow | 2.022 / 0.439 ns | 2.029 / 0.448 ns |
| standard-cell power at full load, typical | 61.0 mW | 61.0 mW |
| flops behind clock gates | 96.4% (7,276 of 7,546) | 96.4%, 7,276 of 7,546 |
| utilization / spare reach | 52.02% / 139.6 um | 52.02% / 139.0 um |
| placed cells, spares apart | 66,377 | 65,160 |

- Constraints: `set_max_delay 1.5 -ignore_clock_latency` from the sending
  clock to every first stage of `u_regs.u_sync_to_clk`,
  `u_regs.u_sync_to_hclk` and `u_mbist_sync`, in every mode in which the
  pair is asynchronous, and from `rst_n` to both reset synchronizers' first
  stages in func and bist, with its written reason. Synthesis reads the
  constraints without it, and its netlist is release 1.4's.
- Own checks: the group check (`make check-groups`) in `make checks`, with
  its fault runs in `make check-faults`; in CI on the placed layout.
- Directed simulations: bits two receiving edges late (`+late2`) and a
  transport delay on every synchronizer input (`+sync_delay`); `make
  directed-skew` and `make directed-skew-fault`, both in CI.
- Documents: the interface gives the one wait of 8 `hclk` cycles, the
  specification states the bound and the latency it allows, design review
  rows 47 and 48 are closed, and the README states the `rst_n` pulse rule
  as the integration notes do.
- Hold at fast misses the bar of +0.045 ns by 3.5 ps on `rst_n` to the
  first reset synchronizer in shift, and the row was in `tb/pending` until
  release 1.4.2.

## 1.4 (2026-12-25, released, replaced by 1.4.1)

Full-mask revision that mends the resets of one domain alone and times the
scan enable, on release 1.2's outline, supply taps and pins. Released in
run 43 (SIGNOFF PASS at the release bars, release commit fe7278d), with the
figures of record run 42 (commit bf40039, the same layout); release 1.3's
from run 37 beside them.

| figure | 1.3 | 1.4 |
|---|---|---|
| IDCODE | `32'h3ACE0001` | `32'h4ACE0001` |
| crossings of bits that one event changes | separate synchronizer flops | `ace_sync_bus`, a group passed after two equal samples |
| core reset at `rst_n` | asserted at once | at the second `clk` edge; `s_axis_tready` and `m_axis_tvalid` fall with `rst_n` |
| `scan_en` in sign-off | constant in every mode | timed in shift at slow and fast |
| setup at slow / hold at fast | +0.390 / +0.094 ns | +0.598 / +0.098 ns |
| clock insertion / skew with derates at slow | 2.173 / 0.485 ns | 2.022 / 0.439 ns |
| standard-cell power at full load, typical | 62.2 mW | 61.0 mW |
| flops behind clock gates | 97.0% | 96.4% (7,276 of 7,546) |
| utilization / spare reach | 51.96% / 140.7 um | 52.02% / 139.6 um |
| placed cells, spares apart | 65,007 | 66,377 |
| scan chains | 7,460 flops | 7,484 flops |

- RTL: `ace_sync_bus` for both register-block directions and for the MBIST
  controls, which cross once ahead of the controller's gate; the reset
  synchronizers sample their input; the stream handshake outputs gated by
  `rst_n | test_mode`, `m_axis_tdata` without asynchronous reset and
  cleared at a clock edge, the port registers cleared one edge ahead of the
  reset that the MBIST hold requests; design assertions checked once the
  reset is known; IDCODE version 4. The held testbench passes unchanged.
- Directed simulations with a synchronizer model that delays chosen bits
  (`tb/directed`, `make directed`, `make directed-fault`, both in CI), and
  measurements of the target-word waits and the line-start margin (`make
  directed-figures`, `make directed-line-margin`).
- Constraints: shift mode times `scan_en`, with `clk` and `hclk` in phase
  and two cycles from `scan_en` to `scan_out`; the flow bounds `scan_en`
  for repair; the TAP's clock gates keep their tie. The own scan check
  asserts the strobe rule and has a fault run (`make check-scan-fault`).
- Flow checks: the placed-design check passes an endpoint that only a
  maximum delay bounds, and the floorplan check holds the TAP's gates off
  `scan_en`, with a damaged copy for it.
- Documents: the interface's false figures corrected and its gaps filled
  (one wait state for every target word, 8 `hclk` cycles after a register
  write, 2,215 cycles behind a line of one pixel, five waiting line events,
  a change at least 5 `hclk` cycles before a line's first beat, the input
  buffer, the FIFO after a stall, open lines, PROTO timing, the timing
  indices and lanes, MBIST_STATUS and MBIST_CTRL, the start record across
  `rst_n`, TEN, `hresetn` against held words, the clocks' frequency rule),
  and the new reset and crossing behaviour in the interface, specification
  and integration notes.
- Clock skew now meets release 1.3's target of 0.45 ns, and the row left
  `tb/pending`; the placed-cell target of release 1.1 stays open.

## 1.3 (2026-12-24, released)

Released full-mask revision with release 1.2.1's function, SIGNOFF PASS at
the release bars and the own checks passing on its layout (run 37, release
commit f6c41e0; record run 36). Release 1.2.1's RTL and bench patches are
folded into the sources, the IDCODE rises to `32'h3ACE0001`, and the clock
tree is rebuilt for margin on release 1.2's outline, supply taps and pins.
Figures from run 37, beside release 1.2.1's from run 29.

| figure | 1.2.1 | 1.3 |
|---|---|---|
| RTL | release 1.2's with `eco/1.2.1/rtl.patch` | the same fixes in `rtl/`, IDCODE version 3 |
| IDCODE | `32'h2ACE0001` | `32'h3ACE0001` |
| layers changed | Metal1 to Metal5 on 44 nets | every layer; outline, taps and 218 pins as release 1.2 |
| clock tree | 24 to 33 cells deep, every buffer size | 9 to 12 cells deep, `sg13g2_buf_8` and `sg13g2_buf_16`, balanced again on the global routes |
| clock insertion / skew with derates at slow (bars 3.0 / 0.45 ns) | 2.546 / 0.587 ns | 2.173 / 0.485 ns, skew target missed, open |
| skew at typical / fast | 0.382 / 0.249 ns | 0.350 / 0.278 ns |
| setup at slow / hold at fast (bars +0.15 / +0.045 ns) | +0.275 / +0.074 ns | +0.390 / +0.094 ns |
| standard-cell power at full load, typical (bar 63.5 mW) | 58.3 mW | 62.2 mW |
| idle / half rate over full load | 5.0% / 52.5% | 4.7% / 52.8% |
| flops behind clock gates | 97.0% | 97.0% |
| static IR drop at full load, VDD / VSS | 0.59% / 0.52% | 0.64% / 0.57% |
| utilization / spare reach | 51.91% / 141.6 um | 51.96% / 140.7 um |
| placed cells, spares apart | 65,476 | 65,007 |
| scan chains | 7,460 flops, chain 7 of 260 | 7,460 flops, chain 7 of 260 |
| sign-off at the release bars | SIGNOFF PASS, 32 checks (run 29) | SIGNOFF PASS, 31 checks (run 37) |

- RTL and bench: release 1.2.1's patches applied as released (design review
  rows 29 to 32); every bench run takes `+idcode=3ACE0001`.
- Release 1.2's defects rebuilt on a copy of the sources
  (`tests/cases/release_1.2_defects.patch`): the bench fails exactly release
  1.2.1's three cases there, and the own MBIST check's queued run fails on a
  netlist synthesized from it (`make defects-cases-fault`, `make
  check-mbist-queue-fault`, both in CI).
- The own MBIST check's queued run is part of every `make checks`.
- `make check-pins` holds the hand-off LEF's outline and pins to release
  1.2's abstract, in CI with its damaged copies.
- Clock tree: no forced buffer spacing, a slew aim of 0.16 ns, the two
  largest buffers only, a skew bound of 0.08 ns, the router's tree repair
  on the global routes followed by repairs of the limits and hold, and a
  buffer for every eight loads of a clock port (runs 30 to 34). `make
  clock-branches` and `make clock-grt` report every clock sink.
- Hand-off views in `views/` rebuilt from the 1.3 layout.
- A trial metal-only ECO on the 1.3 layout (`eco/trial-1.3`, run 35).
- Earlier releases rebuilt from their commits against their DEF checksums
  (run 38).

## 1.2.1 (2026-12-24, released)

Released metal-only revision of release 1.2, commit 1f8b7ab, with SIGNOFF PASS at
the release bars for release 1.2 and for 1.2.1 and the own checks passing
on both layouts (run 29). It fixes two defects at the ports on 13 spare
cells of release 1.2's base layers, with no cell added, removed, resized or
moved, and raises the IDCODE to `32'h2ACE0001`. Figures from run 29, beside
release 1.2's from run 25.

| figure | 1.2 | 1.2.1 |
|---|---|---|
| target write around a CTRL.LIB write-back or `hresetn` alone | could get OKAY into the half a line reads | waits for the configuration crossing, then is decided on the half the next line takes |
| MBIST start raised again during a run | lost | begins a second run when the first ends |
| IDCODE | `32'h1ACE0001` | `32'h2ACE0001` |
| layers changed | | Metal1 to Metal5 and Via1 to Via4, 44 nets; the LEF unchanged |
| spare cells used | none | 13, in clusters 27 and 31 |
| scan chains | 7,458 flops, chain 7 of 258 | 7,460 flops, chain 7 of 260 |
| setup at slow / hold at fast (bars +0.15 / +0.045 ns) | +0.275 / +0.074 ns | +0.275 / +0.074 ns |
| clock insertion / skew with derates at slow (bars 3.0 / 0.6 ns) | 2.546 / 0.587 ns | 2.546 / 0.587 ns |
| standard-cell power at full load, typical (bar 63.5 mW) | 58.3 mW | 58.3 mW |
| idle / half rate over full load | 5.0% / 52.4% | 5.0% / 52.5% |
| flops behind clock gates | 97.0% | 97.0% |
| static IR drop at full load, VDD | 0.59% | 0.59% |
| sign-off at the release bars | SIGNOFF PASS, 31 checks (run 25) | SIGNOFF PASS, 32 checks (run 29) |

- RTL patch `eco/1.2.1/rtl.patch`: a target write waits while a
  configuration transfer is due or in flight and two `hclk` cycles after
  its acknowledge; MBIST's start re-arms only when a run begins; a run's
  fail bits stay until the next run ends (design review row 32); IDCODE
  version 2.
- Bench patch `eco/1.2.1/bench.patch`: the write-back and `hresetn` races
  swept across a line start, and a queued MBIST run, folded into the runs
  `swap`, `resets` and `mbist`; they fail on release 1.2's RTL (run 26).
- Netlist patch `eco/1.2.1/netlist.eco`, the ECO's sign-off configuration
  with a `[frozen]` table and goals of no cell change, and 1.2.1's views in
  `eco/1.2.1/views` with a use column in the spare table.
- Own checks on an ECO's layout (`make eco-checks`): the spare check holds
  the used spares to the patch, the MBIST and four-state checks take the
  IDCODE from the layout's RTL, and the MBIST check queues a second run.
- Interface: the target-write wait, the write-back rule at a line start,
  the reset rows, the MBIST fail bits, and three corrections that hold for
  every release. Specification: what a reset of one domain alone does to
  the library swap, and the revision's changes. Design review: row 15
  corrected, rows 29 to 35.
- `make signoff` signs off release 1.2 and 1.2.1 side by side.

## 1.2 (2026-12-24)

Third release of the `ace_top` hard macro, commit 181eec0, with
SIGNOFF PASS at the release bars and the own checks passing on the same
layout (run 25). It adds spare cells to the base layers of release 1.1, for
metal-only fixes, with the RTL, outline, pins, taps and floorplan of 1.1.
Figures from run 25, which repeats the layout of run 23 byte for byte,
beside release 1.1's from run 21. The cell target of 1.1 stays missed.

| figure | 1.1 | 1.2 |
|---|---|---|
| placed cells (target at most 62,000) | 66,016 | 65,476 with the spares apart (missed) |
| spare cells | none | 1,840 in 80 clusters, every logic cell within 141.6 um of one (bar 150 um) |
| standard-cell power at full load, typical (bar 63.5 mW) | 57.3 mW | 58.3 mW |
| total power at full load, typical | 71.0 mW | 72.0 mW |
| idle / half rate over full load | 4.8% / 52.3% | 5.0% / 52.4% |
| setup at slow / hold at fast (bars +0.15 / +0.045 ns) | +0.217 / +0.049 ns | +0.275 / +0.074 ns |
| clock insertion / skew with derates at slow (bars 3.0 / 0.6 ns) | 2.737 / 0.561 ns | 2.546 / 0.587 ns |
| flops behind clock gates, spares apart | 97.0% | 97.0% |
| static IR drop at full load, VDD | 0.57% | 0.59% |
| utilization of the frozen outline (bar 53.5%) | 51.15% | 51.91% with the spares |
| sign-off at the release bars | SIGNOFF PASS, 31 checks (run 21) | SIGNOFF PASS, 31 checks (run 25) |

- Spare-cell plan in the specification's Spare cells section: two
  inverters, two buffers, two NAND2, two NOR2, AND2, OR2, A21OI, O21AI,
  MUX2, XOR2, two scan flops with reset and a clock gate in each cluster,
  on a grid over the floorplan's logic regions.
- The flow places the clusters ahead of global placement, fixed, dont_touch
  and tied, and removes cells that drive nothing (twelve inverters).
- The repair after the tree keeps 0.06 ns more hold margin at the SRAM
  clock pins (run 22).
- Own spare check in `make checks` and CI, with two damaged inputs; scan,
  gating, floorplan and cell counts keep the spares apart, and utilization
  counts their area.
- Spare table `views/ace_top_spares.csv` in the hand-off, integration notes
  on metal-only changes, and the clusters marked in both layout pictures.
- Metal-only ECO stage (`make eco ECO=NAME`) with a trial on a scratch build
  and its own sign-off configuration (run 24, not released).

## 1.1 (2026-12-23)

Second release of the `ace_top` hard macro, commit b9c3bf2, with SIGNOFF
PASS at the release bars and the own checks passing on the same layout (run
21). It recovers area and power on release 1.0's outline, pins and taps,
with the stimulus and cases of 1.0's testbench. Figures from run 21, which
repeats run 17's layout byte for byte, beside release 1.0's from run 07.
The cell target is missed.

| figure | 1.0 | 1.1 |
|---|---|---|
| placed cells (target at most 62,000) | 73,878 | 66,016 (missed) |
| synthesized cells | 63,942 | 56,195 |
| standard-cell power at full load, typical (target at most 63.5 mW) | 70.5 mW | 57.3 mW |
| total power at full load, typical | 84.2 mW | 71.0 mW |
| idle / half rate over full load | 7.2% / 55.5% | 4.8% / 52.3% |
| setup at slow / hold at fast | +0.319 / +0.045 ns | +0.217 / +0.049 ns |
| clock insertion / skew with derates at slow | 2.679 / 0.564 ns | 2.737 / 0.561 ns |
| flops behind clock gates | 93.8% | 97.0% |
| static IR drop at full load, VDD | 0.64% | 0.57% |
| utilization of the frozen outline | 53.06% | 51.15% |
| tie cells | 2,440 | 1,147 |
| mutants over all modules (bar 26 of 30) / in control logic (bar 14 of 20) | 26 / 16 | 26 / 16 |
| sign-off at the release bars | SIGNOFF PASS, 31 checks (run 08) | SIGNOFF PASS, 31 checks (run 21) |

- RTL frozen again after the recovery changes, the last of them commit
  9ccc7ff; ports, registers, records and the schedule unchanged, 1,776
  cycles a pixel.
- Multipliers with radix-4 digits and a registered 48-bit product (run 13).
- Clock gates on the own enables of register groups that load rarely.
- Shared tie cells on SRAM constant pins, up to eight pins a cell (run 11);
  each tie cell's net is named apart from the cell.
- Placement keeps none of its own repair passes, the score unit is fenced
  under the FIFO, and gates are sized on the global routes (run 12).
- Setup repair keeps 0.2 ns in hand, the tree's skew bound is 0.20 ns, and
  each SRAM's clock pins have a buffer of their own after the tree (runs 15
  and 16).
- Hand-off views, layout pictures, integration notes and the cell breakdown
  (against 1.0) regenerated from the 1.1 layout.
- `make signoff` runs the own checks after a failing sign-off too.
- Record timing specified and checked exactly: the schedule model runs every
  stage from port to port (`model/pipeline.py`), the interface states the
  figures, and the testbench checks every record's cycle where the sink is
  ready, in place of allowances of 64 to 384 cycles (run 20). The bound
  checkers of run 14 are withdrawn.

## 1.0 (2026-12-23)

First release of the `ace_top` hard macro to chip integration, commit
b379d62, with SIGNOFF PASS at the release bars (run 08).

- RTL frozen at commit 76aa64f: four lanes, 1,776 cycles a pixel against the
  limit of 2,048, 11 SRAM macros, memory BIST and an IEEE 1149.1 TAP.
- Layout on the frozen outline of 2,347.13 x 1,584.83 um with the ten supply
  taps of the specification's limits, 73,878 placed cells and 1.50 nF of
  decap placed before detailed routing.
- Signed off at level `ace` with SIGNOFF PASS (run 07, commit 91ff66e), and
  the project's own checks pass on the same layout: scan, four-state reset,
  MBIST through the TAP, clock insertion and skew at slow and fast, gating,
  power ratios and utilization.
- Rebuilt from a clean checkout of the release commit by `make signoff`
  (run 09): SIGNOFF PASS with the kit's extra DRC rules, the same layout
  and the same figures as run 07, and the own checks pass after it.
- Hand-off views in `views/`: the LEF abstract, Liberty at slow, typical and
  fast, the SDC of each mode, and the checksums of the GDS, the netlists
  with and without supplies and the SPEF of each corner, all held by
  sign-off's rebuilt check. `make views` rebuilds them.
- Integration notes (`doc/integration.rst`) with the pins and their budgets,
  clock insertion at each corner, the current of each supply tap, power at
  full load, half rate and idle, the test protocol, the resets and the known
  limitations.
- The size is corrected from the requirements' estimate of about 31,000
  placed cells to the measured 73,878, with the breakdown by unit in the
  specification's Cells section.
