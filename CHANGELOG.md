# Change log

## 1.1 (open)

Area and power recovery on release 1.0's outline, pins and taps, with the
testbench of 1.0 held. Not released: see the README's Release 1.1 section
and `tb/pending`.

- RTL frozen again after the recovery changes, the last of them commit
  9ccc7ff; ports, registers and records unchanged.
- Multipliers with radix-4 digits and a registered 48-bit product (run 13).
- Clock gates on the own enables of register groups that load rarely.
- Shared tie cells on SRAM constant pins, 2,440 to 1,260 tie cells (run 11).
- Placement keeps none of its own repair passes, the score unit is fenced
  under the FIFO, and gates are sized on the global routes (run 12).
- Trial layout (run 15): 65,347 placed cells against 73,878, 58.4 mW of
  standard-cell power against 70.5 mW, setup +0.476 ns and hold +0.046 ns,
  clock skew 0.654 ns with derates against 0.6 ns (open).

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
