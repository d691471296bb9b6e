=======================================
Record run of the recovered design (18)
=======================================

``make signoff RECORD=1`` on a clean checkout of commit 54b594d, in an empty
build folder, at eight threads. The flow's inputs are those of run 17's
commit 0bffef0, and the final DEF and netlist are byte for byte run 17's
(``cmp``). The sign-off command took 90 minutes with the build.

Verdict: SIGNOFF OPEN, 29 checks passing, the mutant bar open as
``tb/pending`` lists it (25 of 30 against 26), and ``record``, ``frozen``,
``levels`` and ``faults`` not applicable. The run wrote its figures to
``runs/signoff.csv``, which is committed: against release 1.0's record,
synthesized cells 63,942 to 56,195, cell area 1,093,550 to 1,032,010 um2,
workload power 79.8 to 66.9 mW, setup slack +0.319 to +0.217 ns and hold
slack +0.045 to +0.049 ns. Every figure equals run 17's.

The own checks (``make checks``) ran after it on the same layout and all
seven passed, with run 17's figures: scan (8 chains, 7,458 flops), four-state
reset, MBIST through the TAP (11 SRAMs, 2 planted faults reported), clock
(insertion 2.737 ns, skew 0.561 ns with derates at slow), gating (97.0%),
power (71.0 mW at full load, 57.3 mW of standard cells, idle 4.8%, half rate
52.3%) and utilization (51.15%). ``make signoff`` ended with status 0, since
sign-off gave OPEN and every own check passed. The whole run took 2 hours 17
minutes.

The release run (``make signoff RELEASE=1``) was not run: nothing may be
open at a release, and the mutant bar waits for the bench case proposed
under ``tests/proposed/``.
