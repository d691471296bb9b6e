====
Runs
====

Each row is a layout run that decided something. Figures at the slow corner
unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - cells
     - area (um2, std cells)
   * - 01 first placement
     - global placement
     - +0.25 to +0.54
     - 0
     - not timed
     - about 2,500 (mostly corridor)
     - not routed
     - 63,897 synthesized
     - 890,000
   * - 02 chained ring read data
     - global placement
     - +0.424
     - 0
     - not timed
     - 99 (none in the corridor)
     - not routed
     - 63,917 synthesized
     - 890,000
   * - 03 first full pass
     - GDS and whole sign-off
     - +0.286 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0 after detailed route
     - 0 (router and KLayout deck)
     - 75,906 placed
     - 1,112,207
   * - 04 clock tree fix
     - GDS, sign-off of slack, electrical and clocks
     - +0.319 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0 after detailed route
     - 0 (router)
     - 73,876 placed (DEF, fill and taps aside)
     - see run 05
   * - 05 whole sign-off from a clean checkout
     - GDS and whole sign-off
     - +0.319 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0 after detailed route
     - 0 (router and KLayout deck)
     - 73,878 placed
     - 1,093,553
   * - 06 decap before routing
     - GDS, sign-off of slack, electrical, lvs, placement, grid, routing and antenna
     - +0.319 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0 after detailed route
     - 0 (router, KLayout Metal1 table on the whole GDS, whole deck on two clips)
     - 73,878 placed, 44,971 decap
     - as run 05
   * - 07 closing sign-off, commit 91ff66e
     - GDS and whole sign-off, SIGNOFF PASS
     - +0.319 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0 after detailed route
     - 0 (router and KLayout deck, density not checked)
     - 73,878 placed, 44,971 decap
     - 1,093,553
   * - 08 release 1.0, commit b379d62
     - GDS, views and release sign-off, SIGNOFF PASS
     - +0.319 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0 after detailed route
     - 0 (router and KLayout main rules, density and extra rules not run)
     - 73,878 placed, 44,971 decap
     - 1,093,553
   * - 09 second sign-off of release 1.0, commit b379d62
     - GDS, views and whole sign-off, SIGNOFF PASS
     - +0.319 (sign-off)
     - 0
     - +0.045 (sign-off, fast)
     - 0 after detailed route
     - 0 (router and KLayout deck, density not checked)
     - 73,878 placed, 44,971 decap
     - 1,093,553
   * - 11 shared tie cells on SRAM pins
     - GDS, sign-off of electrical only
     - not signed off (+0.40 by the flow)
     - 0 by the flow
     - not signed off
     - 0 after detailed route
     - 0 (router)
     - 72,679 placed, 1,260 tie cells
     - 1,083,583
   * - 12 B, placer keeps no repair pass (GPL_KEEP_OVERFLOW = 0)
     - GDS, sign-off of slack and electrical
     - -0.106 (sign-off); +0.823 placed
     - -0.169 (sign-off); 0 placed
     - +0.051 (sign-off)
     - 37 at placement (12 in the corridor)
     - not kept
     - 74,119 placed
     - 1,096,097
   * - 12 C, B with the score unit fenced under the FIFO
     - GDS, sign-off of slack and electrical
     - +0.414 (sign-off); +0.282 placed
     - 0
     - +0.058 (sign-off)
     - 31 at placement (3 in the corridor)
     - 0 (router)
     - 74,098 placed
     - 1,096,395
   * - 12 C with sizing on the global routes under 1 ns, commit afc69b2
     - GDS, sign-off of slack and electrical
     - +0.416 (sign-off); +0.282 placed
     - 0
     - +0.059 (sign-off)
     - 31 at placement (3 in the corridor)
     - 0 (router)
     - 74,099 placed
     - 1,096,652
   * - 12 C with sizing under 1.3 ns, commit fd765b9
     - GDS, sign-off of slack and electrical
     - +0.559 (sign-off); +0.282 placed
     - 0
     - +0.063 (sign-off)
     - 31 at placement (3 in the corridor)
     - 0 (router)
     - 74,099 placed
     - 1,097,603
   * - 12 G, release 1.0's placement with the score fence and sizing under 1.3 ns
     - GDS, sign-off of slack and electrical
     - +0.209 (sign-off); -0.073 placed
     - 0 (sign-off); -0.187 placed
     - +0.052 (sign-off)
     - 64 at placement (15 in the corridor)
     - not kept
     - 73,900 placed
     - 1,093,557
   * - 12 A, release 1.0's placement with sizing under 1.3 ns
     - GDS, sign-off of slack and electrical
     - +0.304 (sign-off); -0.222 placed
     - 0 (sign-off); -0.747 placed
     - +0.026 (sign-off), under the 0.045 target
     - 12 at placement (0 in the corridor)
     - not kept
     - 73,875 placed
     - 1,093,677
   * - 13 multiplier study, one multiplier alone
     - synthesis
     - not timed in layout
     - not timed in layout
     - not timed
     - not placed
     - not routed
     - 16,830 synthesized for six multipliers against 19,026
     - 217,841 with scan flops against 240,436
   * - 15 recovered design, skew bound 0.20 ns, setup margin 0.2 ns
     - GDS, sign-off of slack and electrical, own clock check
     - +0.476 (sign-off)
     - 0
     - +0.046 (sign-off)
     - not recorded
     - not run
     - 65,347 placed (first trial layout)
     - not counted
   * - 16 recovered design, a buffer ahead of each SRAM's clock pins
     - GDS, sign-off of slack, electrical and clocks, own clock check
     - +0.217 (sign-off)
     - 0
     - +0.049 (sign-off)
     - not recorded
     - not run
     - 66,016 placed
     - 1,032,011 placed, with scan flops
   * - 17 whole sign-off of the recovered design, commit 0bffef0
     - GDS, whole sign-off (FAIL on the record of 1.0's figures, mutants open), own checks on a byte-equal layout
     - +0.217 (sign-off)
     - 0
     - +0.049 (sign-off)
     - not recorded
     - 0
     - 66,016 placed, 56,195 synthesized
     - 1,032,011 placed, with scan flops
   * - 19 high synthesis effort
     - GDS, sign-off of size, slack and electrical, own clock check
     - +0.533 (sign-off)
     - 0
     - -0.0001 (sign-off, one SRAM input)
     - not recorded
     - not run
     - 64,367 placed, 54,824 synthesized
     - not counted
   * - 18 record run of the recovered design, commit 54b594d
     - GDS, whole sign-off with --record (SIGNOFF OPEN, mutants open), own checks
     - +0.217 (sign-off)
     - 0
     - +0.049 (sign-off)
     - not recorded
     - 0
     - 66,016 placed, 56,195 synthesized
     - 1,032,011 placed, with scan flops
   * - 20 exact record timing, no layout
     - testbench with the schedule model's figures, sign-off of sources, bench, mutants and coverage
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 26 of 30 and 16 of 20
     - not counted
   * - 21 release run of release 1.1, commit b9c3bf2
     - GDS, whole sign-off with --release (SIGNOFF PASS), own checks
     - +0.217 (sign-off)
     - 0
     - +0.049 (sign-off)
     - not recorded
     - 0
     - 66,016 placed, 56,195 synthesized
     - 1,032,011 placed, with scan flops
   * - 22 spare clusters, first layout (clock pins of the spares open)
     - GDS, sign-off of structure, placement, electrical, slack, constrained and clocks
     - +0.340 (sign-off)
     - 0
     - +0.019 (sign-off)
     - not recorded
     - 0
     - 65,200 placed and 1,840 spares
     - not counted
   * - 22 spare clusters, clock pins tied
     - GDS, the same sign-off checks (all pass)
     - +0.427 (sign-off)
     - 0
     - +0.041 (sign-off)
     - not recorded
     - 0
     - 65,200 placed and 1,840 spares
     - not counted
   * - 22 spare clusters, SRAM hold margin 0.06 ns in the repair, commit c52bc03
     - GDS, sign-off of slack, own clock, spare, gating and utilization checks
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0
     - 65,476 placed and 1,840 spares
     - 1,057,430 with spares
   * - 23 record run of the spare layout, commit 1a177e4
     - GDS, whole sign-off with --record (SIGNOFF PASS), own checks
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0
     - 65,476 placed and 1,840 spares, 56,195 synthesized
     - 1,057,430 with spares
   * - 24 trial metal-only ECO on the 1.2 layout, not released
     - ECO stage, whole sign-off of the trial's configuration (FAIL on the record check alone, then SIGNOFF PASS with --record)
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0
     - 65,476 placed and 1,840 spares, 2 spares used
     - 1,057,430 with spares
   * - 25 release run of release 1.2, commit 181eec0
     - GDS, whole sign-off with --release (SIGNOFF PASS), own checks
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0
     - 65,476 placed and 1,840 spares, 56,195 synthesized
     - 1,057,430 with spares
   * - 26 release 1.2.1's new bench cases on both RTLs, commit 53226a7
     - sign-off design and bench checks on release 1.2's RTL (three new cases FAIL, as they must) and on the patched RTL (PASS)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - RTL only
     - RTL only
   * - 27 release 1.2.1's metal-only ECO on the 1.2 layout, working build
     - ECO stage, sign-off with --only of equivalence, RTL, frozen, structure, crossings, slack and electrical (PASS)
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0 (router)
     - 65,476 placed and 1,840 spares, 13 spares used
     - 1,057,430 with spares
   * - 28 record run of release 1.2.1's configuration, commit dea217c
     - 1.2 GDS, ECO, whole sign-off of eco/1.2.1/signoff.toml with --record (SIGNOFF PASS, 31 checks), own checks on the ECO layout
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0
     - 65,476 placed and 1,840 spares, 13 spares used, 56,264 synthesized from the patched RTL
     - 1,057,430 with spares
   * - 29 release run of releases 1.2 and 1.2.1, commit 1f8b7ab
     - both GDS, both whole sign-offs with --release (SIGNOFF PASS, 31 and 32 checks), own checks on both layouts
     - +0.275 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0
     - as runs 25 and 28
     - 1,057,430 with spares
   * - 30 where release 1.2's clock skew comes from, on run 29's layout
     - timer on the routed DEF and the own check's parasitics, no layout
     - as run 29
     - 0
     - as run 29
     - not routed again
     - as run 29
     - as run 29
     - as run 29
   * - 31 tree design 1, a shallow tree, on release 1.3's RTL
     - three routed layouts, own clock check, tree on the global routes
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 (router)
     - 56,328 synthesized
     - not recorded
   * - 32 tree design 2, balance on the global routes
     - routed layout, own clock check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 (router)
     - 56,328 synthesized
     - not recorded
   * - 33 tree design 3, buffers that pass both edges alike
     - four routed layouts, own clock check, power on the kept one
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 (router)
     - 56,328 synthesized
     - not recorded
   * - 34 release 1.3's layout in the working build
     - GDS, sign-off with --only slack, electrical and clocks (PASS)
     - +0.390 (sign-off)
     - 0
     - +0.094 (sign-off)
     - not recorded
     - 0 (router)
     - 65,007 placed and 1,840 spares
     - 1,075,107 with spares
   * - 35 trial metal-only ECO on release 1.3's layout, working build
     - ECO stage and views, spare check, sign-off with --only of frozen, structure, slack, electrical and equivalence (PASS)
     - +0.390 (sign-off)
     - 0
     - +0.094 (sign-off)
     - not recorded
     - 0 (router)
     - 65,007 placed and 1,840 spares, 2 spares used
     - 1,075,107 with spares
   * - 38 releases 1.2.1, 1.2, 1.1 and 1.0 rebuilt from their commits
     - final DEF (and 1.2.1's ECO and views), checksums compared
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - 73,878 (1.0) and 66,016 (1.1) placed
     - as recorded
   * - 36 record run of release 1.3, commit f5dd2d4
     - GDS and whole sign-off with --record (SIGNOFF PASS, 30 checks), own checks and their faults
     - +0.390 (sign-off)
     - 0
     - +0.094 (sign-off)
     - not recorded
     - 0
     - 65,007 placed and 1,840 spares, 56,317 synthesized
     - 1,075,107 with spares
   * - 37 release run of release 1.3, commit f6c41e0
     - GDS and whole sign-off with --release (SIGNOFF PASS, 31 checks), own checks
     - +0.390 (sign-off)
     - 0
     - +0.094 (sign-off)
     - not recorded
     - 0
     - as run 36
     - 1,075,107 with spares
   * - 39 reset-crossing RTL, first layout, working build
     - GDS, sign-off with --only of crossings, structure, timing, clocks and electrical (PASS), own checks
     - +0.280 (sign-off)
     - 0
     - +0.091 (sign-off)
     - not recorded
     - 0 (router)
     - 56,513 synthesized
     - not recorded
   * - 40 scan_en timed in shift, on release 1.3's RTL in an experiment tree
     - GDS, sign-off with --only sdc, constrained, exceptions, slack, electrical and clocks (PASS)
     - +0.472 (sign-off)
     - 0
     - +0.042 (sign-off, shift removal at fast)
     - not recorded
     - 0 (router)
     - not counted
     - not recorded
   * - 41 release 1.4's layout in the working build, commit 937675a
     - GDS, sign-off with --only of 8 groups (PASS), own checks and their faults
     - +0.598 (sign-off)
     - 0
     - +0.098 (sign-off)
     - not recorded
     - 0 (router)
     - 66,377 placed and 1,840 spares
     - 1,081,295 with spares
   * - 42 record run of release 1.4, commit bf40039
     - GDS and whole sign-off with --record (SIGNOFF PASS, 30 checks), own checks
     - +0.598 (sign-off)
     - 0
     - +0.098 (sign-off)
     - not recorded
     - 0
     - 66,377 placed and 1,840 spares, 56,491 synthesized
     - 1,081,295 with spares
   * - 43 release run of release 1.4, commit fe7278d
     - GDS and whole sign-off with --release (SIGNOFF PASS, 31 checks)
     - +0.598 (sign-off)
     - 0
     - +0.098 (sign-off)
     - not recorded
     - 0
     - as run 42
     - 1,081,295 with spares
   * - 44 layouts with the group bound in the working build, commits c0ac66f to fe01b43
     - GDS, sign-off with --only timing, own clock and group checks; 44d kept
     - +0.591 (sign-off, 44d)
     - 0
     - +0.0415 (sign-off, 44d, shift)
     - not recorded
     - 0 (router)
     - 65,160 placed and 1,840 spares (44d)
     - 1,068,070 with spares
   * - 45 record run of release 1.4.1, commit fe01b43
     - GDS and whole sign-off with --record (SIGNOFF PASS, 30 checks), own checks
     - +0.591 (sign-off)
     - 0
     - +0.0415 (sign-off, shift)
     - not recorded
     - 0
     - 65,160 placed and 1,840 spares, 56,491 synthesized
     - 1,068,070 with spares
   * - 46 release run of release 1.4.1, commit 24a75bb
     - GDS and whole sign-off with --release (SIGNOFF PASS, 31 checks)
     - +0.591 (sign-off)
     - 0
     - +0.0415 (sign-off, shift)
     - not recorded
     - 0
     - as run 45
     - 1,068,070 with spares
   * - 47 layouts with the reset bound in the working build, commits 974b82f to 7724be8
     - GDS, sign-off with --only timing, own clock and group checks; 47b kept
     - +0.514 (sign-off, 47b)
     - 0
     - +0.0515 (sign-off, 47b, shift)
     - not recorded
     - 0 (router)
     - 66,123 placed and 1,840 spares (47b)
     - 1,080,560 with spares
   * - 48 record run of release 1.4.2, commit 7724be8
     - GDS and whole sign-off with --record (SIGNOFF PASS, 30 checks), own checks
     - +0.514 (sign-off)
     - 0
     - +0.0515 (sign-off, shift)
     - not recorded
     - 0
     - 66,123 placed and 1,840 spares, 56,491 synthesized
     - 1,080,560 with spares
   * - 49 release run of release 1.4.2, commit a0cef25
     - GDS and whole sign-off with --release (SIGNOFF PASS, 31 checks)
     - +0.514 (sign-off)
     - 0
     - +0.0515 (sign-off, shift)
     - not recorded
     - 0
     - as run 48
     - 1,080,560 with spares
