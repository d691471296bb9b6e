=============
Design review
=============

The block plan was reviewed before any design work, from the requirements and
the plan alone. Each fault was shown on a concrete case. Rows 1 to 11 come
from the first review, rows 12 to 16 from a second review of the corrected
plan. The faults below are fixed in the specification (Mantid-ACE
specification) and covered by the test or run in the last column. The case of
row 15 was taken as needing no change, which the review of release 1.2.1
showed to be wrong for one case (row 30).

.. list-table::
   :header-rows: 1
   :widths: 3 14 7 28 28 20

   * - #
     - fault
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - The west corridor could not carry the ring's vertical wiring, and the
       clock trunk was blocked.
     - critical
     - The gap between the ring column and the lane column was about 45 um,
       or about 190 tracks on Metal2 and Metal4, against 220 to 430 nets.
       Macros block Metal1 to Metal4 and Metal5 runs east and west. The clock
       pin at the middle of the south edge sat under the lane column, so no
       straight trunk reached the centre.
     - The corridor is 100 um wide. Read data is chained from bank to bank
       through the register channels, and the bank select and the vector bus
       register sit at mid-height in the corridor. The lanes moved to the east
       column and the control logic to the middle column, so the clock trunk
       runs through logic to the centre.
     - global route of the placed design in CI, with its overflow and congestion report
   * - 2
     - The cycle budget was taken from the mean lane, and three lanes did not
       fit.
     - major
     - With rows dealt by ``i mod 4``, lane 3 holds 136 elements against a
       mean of 124, so it needs 1,768 products and about 1,968 cycles a
       pixel. With three lanes the busiest lane needs 2,288 cycles, and its
       factor and one set of vectors take 264 words of a 256-word memory.
     - Rows are dealt in folded order, so each lane holds 124 elements and
       132 factor words at four lanes. The lane memory map uses 244 of 256
       words. The lane count is limited to 4 to 6.
     - schedule model at 4, 5 and 6 lanes, heaviest lane, with the port check, and bench run ``workload``
   * - 3
     - The throughput figure could hide a miss in steady state.
     - major
     - On a 128-pixel line with N = 64 and G = 8 only 55 pixels do both the
       update and the downdate. A design needing 2,400 cycles in steady state
       would average about 1,870.
     - The cycles per pixel are measured over full-window pixels in steady
       state only.
     - bench run ``workload`` (``FIGURE cycles_per_pixel`` from pixel ``G+N+4`` of the line on)
   * - 4
     - A plain Newton step biases the rotations low.
     - major
     - From a seed error ``e`` the step returns ``(1 - 1.5 e^2)/sqrt(x)``
       for either sign of ``e``. With a 64-entry table the factor shrinks by
       about 7e-5 a pixel while each downdate removes the whole spectrum.
       After 1,000 pixels the factor holds about -0.07 of a window of the old
       background, and a change from vegetation to water makes ``R``
       indefinite for the rest of the line.
     - The Newton step carries a second-order term, which leaves an error of
       about ``2.5 e^3`` with a mean near zero. A constant in the step was
       rejected because it leaves a bias in each column whose ``x`` stays in
       one table interval. The seed table is sized with the reference model
       on a long line with a background step, against a fresh Cholesky
       factor.
     - rsqrt study of the reference model on a 2,000-pixel line with a background step, and bench run ``step``
   * - 5
     - The cell estimate was about 6,000 cells low.
     - major
     - Without a full-adder cell a 24x24 multiplier takes about 2,500 cells.
       The estimate left out about 1,600 hold buffers on memory inputs, the
       clock tree and the pipeline of the rotation unit, which gives about
       36,000 cells. Three lanes do not recover the difference.
     - The rotation unit has two multipliers, and the score products use its
       free slots. Bit masks are tied to ones and the BIST backgrounds are
       registered before their fan-out. The estimate is counted as placed
       cells (about 32,000).
     - cell count of the synthesis and of the placed design
   * - 6
     - The library swap and the configuration did not line up with the
       vector loads.
     - major
     - The targets of the next pixel load while the current pixel runs. A
       swap at the first pixel of a line solved that pixel against the old
       targets but reported it under the new half. A swap keyed to the input
       misreported up to 85 pixels of the old line buffered in the ring.
     - The library select and the configuration are latched when the vector
       loads of the first pixel of a line begin and travel with the line to
       its records. A target write during a pending swap gets ERROR.
     - bench run ``swap`` (swap written while the next line is buffered in the ring, target writes during the pending swap)
   * - 7
     - Zero norms and a zero regularization gave false detections.
     - major
     - A zero target gives ``z = 0``, so ``0 >= theta 0`` holds and the slot
       reports all pixels. A test pixel equal to the scene mean gives
       ``y = 0``. With ``d = 0`` the factor starts at zero and ``rsqrt(0)``
       puts the end of the seed table into ``c`` and ``s``.
     - No detection when either norm is zero. Each slot has an enable. DIAG
       is clamped to a minimum and reads back clamped. The ``x`` floor
       applies to the update as well.
     - bench run ``zeros`` (zero target, zero pixel, DIAG written as 0)
   * - 8
     - The FIFO space check missed records in flight.
     - major
     - With 251 of 256 entries used and the output stalled, the five records
       of pixel ``p`` are formed after pixel ``p+1`` has already seen five
       free entries and started, so the records of ``p+1`` overflow.
     - Five entries are reserved when a pixel starts, and the unused ones
       are released when its records are written.
     - bench run ``bursts`` (output stalled until the FIFO is near full)
   * - 9
     - A core reset alone changed the configuration silently, and a waiting
       request could hang.
     - major
     - ``rst_n`` alone reset the core copies of the configuration and the
       library select. Pixels were then scored with defaults while AHB reads
       showed the programmed values. A write in the first two ``hclk`` cycles
       after ``rst_n`` fell got no ERROR and waited on a handshake that never
       completed.
     - After ``rst_n`` the core fetches the whole configuration before
       ``s_axis_tready`` rises. A waiting request ends with ERROR when the
       synchronized core reset flag rises.
     - bench runs ``resets`` with ``+reset=core`` (target write in flight, ERROR during reset) and ``+reset=fabric``
   * - 10
     - BIST reads were timed from the wrong clock pin.
     - major
     - The memory models give read data arcs only from the functional clock
       pins, while the BIST enable selects the BIST clock pin inside the
       macro. With a separate BIST clock net, case analysis changes nothing
       and up to 0.6 ns of skew between the pins goes unseen. Changing the
       BIST enable while the gated clock is low and the BIST clock high gives
       a false edge.
     - Each wrapper drives the functional and BIST clock pins of a port from
       one net. Unit clock gates are held open in MBIST, and the BIST enable
       changes only while no memory is enabled.
     - bench run ``mbist`` through the TAP, sign-off timing in the ``bist`` mode, and MBIST on the final netlist
   * - 11
     - The FIFO sat inside the rotation cluster with the output pins behind
       it.
     - major
     - The FIFO (416.64 um wide) at mid-height of a 530 um column left
       113 um beside it. The 11,000-cell cluster split around it and drifted
       off the level of lane 1, and the ``m_axis`` pins faced the macro edge.
     - The FIFO is placed at the north edge of the middle column with its
       pins facing south. The ``m_axis`` pins are on the east edge in the
       logic band of lane 1, beside the output registers.
     - floorplan check in CI and the placement picture
   * - 12
     - Clamping a failed downdate corrupted the factor for the rest of the
       line.
     - major
     - Two bands, ``d = 1``, floor 1, and a bright spectrum leaving a dark
       window. With ``L21`` one LSB off the downdate gives ``x = 0``, which
       is clamped to the floor, so ``c = s = 1000`` and the factor stays wrong
       to the end of the line.
     - On a downdate clamp the results of the pixel are discarded, the factor
       is reset to DIAG times the identity and rebuilt by updates with the
       spectra of the window, and the pixel is then solved and scored on the
       rebuilt factor.
     - bench run ``step``, second stream (bright vegetation then water with ``N`` = 8, a downdate clamps and rebuilds once inside a line and once at the last pixel of a line), and the rsqrt study, whose line clamps once near pixel 1,072
   * - 13
     - A core reset in mid-line misaligned pixels and merged two lines at the
       output.
     - major
     - ``rst_n`` in the middle of a pixel left the input counting beats from
       the wrong place, and the records of the broken line ran into those of
       the next one with no line end between them.
     - After ``rst_n`` the input is discarded until a beat with
       ``s_axis_tuser``, which is always beat 0. The first record after the
       reset is a reset record with ``m_axis_tlast``.
     - bench run ``resets`` with ``+reset=core`` (beats without ``s_axis_tuser`` after the release, reset record first)
   * - 14
     - The first AHB or TAP access after its reset was lost.
     - major
     - A reset synchronizer on ``hclk`` or ``tck`` holds the logic in reset
       for two cycles after the pin is released. AHB-Lite and the TAP cannot
       refuse a transfer, so an access in the first cycle after release is
       dropped.
     - ``hresetn`` drives the register block directly, since AHB-Lite
       releases it synchronously, and ``trst_n`` resets the TAP directly.
       Only ``rst_n`` goes through a reset synchronizer.
     - bench runs ``resets`` with ``+reset=fabric`` (CTRL written in the first ``hclk`` cycle after release) and ``+reset=tap`` (IDCODE read right after release)
   * - 15
     - A fabric reset alone after a library swap could let target writes
       reach the half in use, and a later core reset could change the half.
     - major
     - After a swap to half 1, ``hresetn`` in the middle of a line returns
       CTRL.LIB to 0 while the core goes on reading half 1. The TLIB window
       then addresses half 1, so targets written for the shadow half would
       change the running line. The status synchronizer is cleared by the
       fabric reset, so STATUS reads ACTIVE_LIB 0 in the first cycles after
       the release. A later ``rst_n`` alone resets the core's select to 0,
       which could move the next line to half 0 with no swap requested.
     - None was made in the plan, which held that a target write gets ERROR
       while STATUS.PENDING is 1 from the fabric reset on, because CTRL.LIB
       reads 0 and the core still reports half 1. That holds only once the
       core has switched. While the core holds LIB 1 in its configuration
       and has not yet started a line on it, PENDING reads 0 after the
       reset, a target pair goes to half 1 with OKAY, and a line that
       starts before the default configuration arrives reads half 1 (row
       30). Release 1.2.1 makes a target write wait until the core holds
       the register block's configuration, so that PENDING is judged on the
       half the next line will take. After ``rst_n`` the core fetches
       CTRL.LIB before it takes a pixel, so the next line takes the half
       that CTRL.LIB selects.
     - bench run ``resets`` with ``+reset=fabric`` (CTRL written with LIB at 0 in the first cycle after ``hresetn``, a refused target write to each slot, ACTIVE_LIB and PENDING read against the half in the records, LIB written back and half 0 written in mid-line, then ``rst_n`` in the next line and the line sent again, whose records keep half 1), and the case generator's check that any target of half 0, or its beat 1 alone, in half 1 changes the records of that line; the case that row 15 missed is row 30's, with ``+tlib_race=hresetn`` in release 1.2.1's bench
   * - 16
     - The half-rate power run did not run at half rate.
     - major
     - Half rate was one pixel every 4,096 cycles, on a 12-pixel line with a
       window of 4 and a guard of 2. At the measured 1,776 cycles a pixel
       that is 43% of full rate, and 7 of the 12 pixels do no downdate. The
       60% bar was therefore judged at a lighter load, and on other work,
       than the workload's.
     - Half rate is one pixel every twice the workload's cycles per pixel,
       which is 3,552 cycles at 1,776, with the workload's window, guard,
       targets and data, so that only the pace differs.
     - bench run ``half_rate`` (the workload's window, guard, targets and data at one pixel every 3,552 cycles), and bench run ``workload``, which fails if its measured cycles per pixel move more than 1% from 1,776

Synthesis of the frozen RTL gives 63,953 cells, so the corrected estimate of
row 5 was still far too low. The specification's Cells section gives the
measured breakdown by unit and corrects the planned size to about 74,000
placed cells, since four lanes is the smallest count that meets the cycle
limit. The overflow of row 1 is closed: with the read data chained
from bank to bank, each bank's read register, collar and chain link kept in
the channel under its bank, and the channels widened to 80 um, the layout
routes with no overflow and no violation.

All other budgets of the plan were recomputed and held on their figures: the
53% outline, the pin counts of each edge, the memory read path, the port
budgets, static IR drop (0.64% at full load against 1.6%), idle and
half-rate power (7.2% and 55.5% against 15% and 60%, run 07), and gating
coverage (93.8%). Clock insertion was estimated at about 2.9 ns with derate for the
farthest sink against the 3.0 ns limit. The routed layout measures 2.679 ns
with derates, over every flop and SRAM clock pin.

A probe of the MBIST controller after the review found one more fault, which
is fixed in the RTL and covered by the bench: with the MBIST enable low the
controller's clock was gated off, so a rising clear never reached done and
fail, and start falling never re-armed the next run. The controller now wakes
on start and clear as well as the enable, and the bench run ``mbist`` clears
and restarts with the enable low.

Recovery review
---------------

The Recovery section of the specification was read for release 1.1 from the
requirements and that section, for faults in ordinary operation, at limits
and mode changes, and against the budgets. No fault was found in ordinary
operation or at mode changes. The five findings below are all on the
budgets, and each is answered in the Recovery section.

.. list-table::
   :header-rows: 1
   :widths: 3 16 30 30 21

   * - #
     - fault
     - failing case
     - fix
     - covered by
   * - 17
     - The buffers kept from timing-driven placement serve the fanout
       limit, so removing them saves far less than 7,000 cells.
     - Placement first removes all 2,456 buffers left from synthesis, and its
       repair pass then buffers for slew, capacitance and fanout. Of the
       7,754 ``rebuffer`` cells, 6,249 sit under 1,349 nets with more than 8
       loads. The largest is ``scan_en``, with 3,752 loads under 683 of them.
       Meeting the limit of 8 on those nets alone takes at least 4,669
       buffers.
     - The buffers are budgeted by what each repairs (fanout, slew and
       capacitance, long wires, setup), and only the last two are counted
       as recoverable. The placement trial measures the count by class.
     - placement trials of run 12
   * - 18
     - The cell budget did not close at 62,000 even on its own figures.
     - Before setup repair, 57,891 + 5,010 + 1,250 = 64,151 cells. At the
       planned lower saving of 5,000 cells and 3,000 of setup repair, the
       total is 62,151.
     - The budget is built from measured lines: the multiplier study, the
       shared tie cells, the synthesis setting and the placement trial.
       It states at once that 62,000 is out of reach on those figures, and
       by how much.
     - the Recovery section's budget, multiplier study and runs 11 and 12
   * - 19
     - No fix of the plan reaches 63.5 mW.
     - Flops take 39.4 mW and the clock tree 17.7 mW of the 70.5 mW, and
       none of the fixes touches them. Removing 8,000 to 11,000 logic
       cells saves about 2 mW, which leaves about 68 mW.
     - Register groups that are clocked on every cycle while their data
       change rarely get clock gates on their own enables, first the lanes'
       register files (768 flops, about 4.6 mW). The registers behind each
       gate have no enable of their own, so the gate's feedback
       multiplexers go as well.
     - power breakdown of run 10, and the power check on the 1.1 layout
   * - 20
     - Sharing a tie cell among eight SRAM pins puts a long constant net
       past switching pins.
     - The bits of the 256x64 macro are 11.24 um apart, so a tie for eight
       neighbouring constant pins runs about 80 um along the macro edge
       past its data pins. A bit-mask pin that dips during a write edge
       would drop one write bit with no error.
     - The groups keep to one edge of one macro, and the tie sits in the
       first row below its pins. The largest tie net is 33.2 fF at slow.
       The placement repair's estimate of nets into macros that switching
       neighbours could flip counts 38 at placement, as in 1.0, and 10
       after global route against 8 in 1.0, without naming them. Sign-off
       has no crosstalk analysis, so this stays a listed weakness.
     - run 11 (tie check, electrical sign-off, placement repair log)
   * - 21
     - A new freeze breaks the 53% starting utilization.
     - Removing 5,000 to 8,000 unit cells takes the utilization of the
       frozen core from 53.06% to about 50%, outside 53% within 0.5.
     - No change. The outline was fixed by the 53% starting utilization at
       the freeze of release 1.0, and the chip reserves it. The own check
       holds the die and a utilization of at most 53.5% of that outline,
       as the Recovery section says.
     - own utilization check on each 1.1 layout

Spare-cell review
-----------------

The Spare cells section of the specification was read for release 1.2
from the requirements and that section, with the placed spare table, by
working late fixes through it. The cluster count, the cost in area and
leakage, the grid's reach, the tie fanout, the layers an ECO may touch and
the fixes of one or two bits that the plan names were recomputed and found
right. The seven findings below were answered in the Spare cells section
after release 1.2's run, so the release's layout is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 3 16 30 30 21

   * - #
     - fault
     - failing case
     - fix
     - covered by
   * - 22
     - A clock gate hung under a leaf breaks the skew limit in the lanes.
     - The gate adds about 0.25 ns at slow, and the far lane leaves arrive
       near 2.7 ns against sinks from 2.0 ns, so two flops behind a gate on
       a lane 0 leaf would come out at about 0.8 ns of skew.
     - The gate's clock pin joins a net one level above the leaves, and the
       leaf's arrival plus the gate's delay must stay within 0.6 ns of the
       earliest sink.
     - not yet covered: the trial ECO uses no flop or gate
   * - 23
     - A flop on any leaf with a free slot may sit behind a register
       group's gate.
     - Most lane leaves are gated by a register-file row or another group,
       so a new register there would load only when that group loads.
     - The leaf must be gated only by the gates that the fix should follow.
     - not yet covered: no check lists such a leaf for each cluster
   * - 24
     - A used spare flop is off every chain, and the spare gate's test
       enable stays on its tie.
     - The fix's own logic is the least tested on the chip, and its flops
       are an unknown source in capture.
     - A used flop and gate take ``scan_en``, the flop is stitched in metal
       into the chain beside it, and the chain record and the scan shift
       check follow.
     - for a flop, release 1.2.1's ECO: its two flops take ``scan_en`` and
       sit in chain 7 (260 flops), which the own scan check shifts through;
       the gate is not yet covered
   * - 25
     - The fanout limit was stated for the clock net alone.
     - A counter bit whose reset joins a full leaf of the synchronized
       reset gives 9 loads and fails the fanout check.
     - Every joined net stays within 8 loads, and the cluster's buffers
       split a full net.
     - release 1.2.1's sign-off (electrical check), with the leaf,
       reset and ``scan_en`` nets that its flops join at 5, 8 and 8 loads
   * - 26
     - The 10 um left to the bar did not cover the moves or the cluster's
       width.
     - A cluster is 44 um wide and seven clusters move 19 to 54 um off
       their grid points, so the grid alone does not prove the bar.
     - The section measures to the cluster's centre and lets the spare
       check prove the bar on the placed layout (141.6 um).
     - own spare check, runs 23 and 25
   * - 27
     - The mix cannot add a register across a datapath word.
     - A 24-bit lane word needs 24 flops, and a lane band holds 10 or 12.
     - The section limits the mix to fixes of one or two control bits.
     - no test: a statement of scope
   * - 28
     - A later ECO could take a spare that an earlier one used.
     - The spare table has no column for use.
     - The ECO stage refuses a spare pin that is not on its cluster's tie
       net or an open output. From release 1.2.1 on, an ECO's spare table
       has a column for use, and the spare check holds each used spare to
       its patch and every other spare to its ties.
     - ECO stage's patch check (run 24), release 1.2.1's spare table and
       spare check


Review of release 1.2.1
-----------------------

The two defects that release 1.2.1 fixes, and the fix in its RTL patch, were
reviewed from the interface, the RTL and the failing cases before the ECO was
signed off. Simulations of the register block with a model of the core's
line start swept the write-back and the end of ``hresetn`` against a line
start (240 trials each) and found 31 and 39 pairs written into the half a
line read in release 1.2, and none with the fix. A line start in the same
cycle as the configuration load, ``rst_n`` during the wait and ``hresetn``
during the wait gave no hang and no write into the line's half. The two
settle cycles cover ACTIVE_LIB, which changes at most one ``clk`` cycle
after the acknowledge and crosses in the same synchronizer. The review
found rows 32 to 35 besides the two defects. Row 32 changed the fix before
the ECO's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 3 24 8 28 37

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - CTRL.LIB written to 1 and back to 0 before a line start, then a
       target pair. PENDING reads 0 at once, so the pair gets OKAY into
       half 1, and a line that starts before LIB 0 reaches the core reads
       half 1 with the new targets.
     - major
     - A target write waits with ``hreadyout`` low while the core is up and
       a configuration transfer is due or in flight, and for two ``hclk``
       cycles after its acknowledge. PENDING is then judged on the half
       that the next line takes. A swap that a line start has latched
       stands, and PENDING reads 1 until the next line swaps back.
     - bench run ``swap`` with ``+tlib_race=writeback`` (31 offsets), on
       the RTL and on the ECO's netlist (run 26, gate simulation)
   * - 30
     - ``hresetn`` alone while the core holds LIB 1 and no line has started
       on it, then a target pair in the first cycles. The pair gets OKAY
       into half 1 while a line reads it. This is the case that row 15
       called safe.
     - major
     - as row 29, with row 15 corrected
     - bench run ``resets`` with ``+reset=fabric +tlib_race=hresetn`` (33
       offsets)
   * - 31
     - MBIST start written to 0 and to 1 during a run. No second run
       follows, and MBIST_STATUS keeps the first run's result.
     - minor
     - ``start_armed`` clears when a run begins, not in every cycle of the
       run.
     - bench run ``mbist`` with ``+mbist_restart``, and the own MBIST
       check's queued run on the ECO's netlist through the TAP
   * - 32
     - With the queued run of row 31, the second run began one ``clk``
       cycle after done rose and cleared the fail bits in that cycle. When
       the TAP's synchronizer caught the one-cycle done, it took the
       cleared bits, so MBIST_STATUS could read done 1 with no fail for a
       ``tck`` cycle after a failing run.
     - major
     - The fail bits keep the last run's value until the next run ends or
       a clear comes outside a run. MBIST_STATUS still reads fail 0 while
       done is 0.
     - no test: the race needs the TAP's synchronizer to catch a pulse of
       one ``clk`` cycle, which the bench cannot force; it rests on the RTL
       and on sign-off's equivalence of the ECO netlist with it
   * - 33
     - The IDCODE changed in the RTL but not in the documents.
     - minor
     - The interface and the integration notes give ``32'h2ACE0001`` for
       release 1.2.1 and ``32'h1ACE0001`` for earlier releases. The AHB
       ID register keeps ``32'hACE0_0100``.
     - bench runs ``mbist`` and ``resets`` with ``+reset=tap``, and the
       own MBIST and four-state checks, which take the IDCODE from the RTL
       of the layout that they check
   * - 34
     - Every target word, the even ones too, now waits 6 to 12 ``hclk``
       cycles after any register write, a STATUS clear included, and a
       write while PENDING gets ERROR only after the wait.
     - minor
     - A change of behaviour, stated in the interface. A target write while
       the core is in reset or in MBIST still gets ERROR at once.
     - no test measures the wait. The bench's races assume no number of
       wait states.
   * - 35
     - The ECO's term for a run's start might have matched S_OFF as well
       as S_READY.
     - major if so
     - None needed. The term is the NOR of ``state[2]`` and ``state[0]``
       with the NOR of the inverted ``state[1]`` and the inverted enable,
       which is S_READY with the enable.
     - sign-off's equivalence and RTL checks of the ECO's netlist


Review of release 1.3
---------------------

Before release 1.3 was laid out, a reading of the project against the fold-in
of release 1.2.1, the new IDCODE and the rebuilt layout found rows 36 to 42.
Rows 43 and 44 come from the plan of the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 3 24 8 28 37

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - With release 1.2.1's patches folded into the sources, the ECO's case
       step applies the RTL patch to a copy that already holds it, and the
       MBIST queued-run fault expects a failure on the placed netlist, which
       now holds the fix. Both CI steps would stop working.
     - major
     - Release 1.2's defects are rebuilt on a copy of the sources from
       ``tests/cases/release_1.2_defects.patch``, which takes back the
       ``mbist.v`` and ``regs.v`` changes. The bench must fail exactly the
       three cases of ``tests/cases/release_1.2_defects.txt`` there, each on
       its own failure, and pass every run on the sources, and the queued
       MBIST run must fail on a netlist synthesized from the copy.
     - CI steps ``make defects-cases-fault`` and ``make
       check-mbist-queue-fault``
   * - 37
     - Once the IDCODE is 3, release 1.2.1's patch reversed on the sources
       no longer applies at ``tap.v``, and a copy that appends its own
       ``+idcode`` to each run loses to the first match in the run list, so
       the reset run through the TAP would fail on the IDCODE and not on a
       defect.
     - major
     - The defects patch touches ``mbist.v`` and ``regs.v`` only, and the
       copy keeps the sources' run list with ``+idcode=3ACE0001`` and adds
       none.
     - CI step ``make defects-cases-fault``, whose judgement requires each
       listed run to fail with its own message and every other run to pass
   * - 38
     - The held bench is now release 1.2.1's, while ``tb/ace_tb.sv`` at
       every earlier commit is older, so a sign-off run at an earlier commit
       fails the lock in every configuration.
     - minor
     - Earlier releases are rebuilt from their commits with ``make final
       views`` (and ``make eco-release ECO=1.2.1``) and checked against
       their recorded DEF checksums, not signed off again. The README says
       so and names the runs that signed each off.
     - the README's table of releases
   * - 39
     - Once ``views/`` holds release 1.3's abstract, a comparison of pins
       against ``views/`` compares the new abstract with itself.
     - major
     - The pins are compared with ``eco/1.2.1/views/ace_top.lef``, release
       1.2's abstract, which the ECO left unchanged.
     - CI steps ``make check-pins`` and ``make check-pins-fault`` (a moved
       and a deleted pin)
   * - 40
     - The own clock check reads only parasitics extracted from routed
       wires, so it cannot judge a tree before detailed routing.
     - major
     - The global route stage writes its layout and parasitics, and ``make
       clock-grt`` times the tree on them the way the own check times the
       routed tree. The estimate was calibrated against the routed check on
       the first design (within 0.04 ns).
     - runs 31 to 33
   * - 41
     - The netlist patches of ``eco/1.2.1`` and ``eco/trial`` name release
       1.2's synthesized, tree and repair nets, which release 1.3 no longer
       has.
     - minor
     - Both stay as records of release 1.2's layout and run only from the
       commits of releases 1.2 and 1.2.1. A trial ECO on release 1.3's
       layout has its own folder, ``eco/trial-1.3``.
     - run 35
   * - 42
     - The base layout's own checks left out the queued MBIST run, so
       ``make checks`` on release 1.3 would drop it and ``make
       check-faults`` its fault without a word.
     - major
     - The queued run is on by default, and its fault runs on the defects'
       netlist.
     - ``make checks`` and ``make check-faults`` in the record and release
       runs of release 1.3
   * - 43
     - The skew is taken over both edges, and every small buffer and clock
       gate on a path passes a rising edge later than a falling one, so a
       tree balanced on the rising edge can still spread over both.
     - major
     - The tree is built from ``sg13g2_buf_8`` and ``sg13g2_buf_16``, which
       pass both edges alike. The clock gates, of one size only, stay.
     - run 33 and the own clock check
   * - 44
     - Balancing the tree again after the flow's hold repair moves the SRAMs'
       clocks against their launching registers: hold into lane 0's SRAM
       came out at +0.007 ns at sign-off.
     - major
     - Hold is repaired again on the final tree, with the SRAM pins' extra
       margin of 0.06 ns, which was measured again on the new tree.
     - ``signoff run --only slack`` on run 34's layout (+0.094 ns) and the
       record run

Review of release 1.4
---------------------

After release 1.4's RTL, constraints and documents stood, a reviewer with no
part in them read the requirements, the specification's Clocks, Resets and
Modes sections and the interface, worked cases through the RTL and
simulated the register block alone with delays on the crossings. Rows 45 to
49 are the faults shown. The layout of the record run (run 42) was already
fixed, so each fix is a rule in the documents or stays open, as the row
says. Row 50 was found on release 1.4.1, and its fix is release 1.4.2's
layout.

.. list-table::
   :header-rows: 1
   :widths: 3 24 8 28 37

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 45
     - ``rst_n`` low across two edges but inside the setup window of each
       may be sampled high at both, so the core is never reset, while the
       gated ``s_axis_tready`` was low at an edge at which the ring's own
       register took the beat; the corrector sends it again and it is taken
       twice. A pulse that ends just after the core reset asserts lets the
       handshake outputs rise between edges before the reset clears their
       registers.
     - major
     - The documents require ``rst_n`` low for at least four rising edges
       of a running ``clk``, which both synchronizers then sample low, and
       the reset clears the port registers before ``rst_n`` rises. The gate
       stays, since the held testbench requires both handshake outputs low
       at every edge at which ``rst_n`` is low. Nothing in the block
       enforces the pulse width.
     - open: no test applies a short pulse
   * - 46
     - ``u_clk_reset`` and ``u_core_reset`` sample ``rst_n`` on their own,
       so a glitch can reset the SRAM wrappers' read registers and the MBIST
       controller without the core, which then takes a stale read.
     - major
     - Under the pulse rule of row 45 both synchronizers assert, at most one
       edge apart, and the handshake outputs are low meanwhile, so nothing
       leaves the block. From release 1.4.1 the group bound of row 47 on
       both first stages keeps them within one edge. Sampling the pin once
       for both is left to the next revision of the RTL.
     - open: reasoning only
   * - 47
     - The filter of ``ace_sync_bus`` needs the bits of one change to reach
       the first stages within less than one receiving period, but the
       crossing bound of 7.5 ns allows one bit 7.5 ns and another 0.2 ns, so
       a mix could be sampled twice and pass.
     - minor
     - Release 1.4.1 bounds every path into a group synchronizer's first
       stages to 1.5 ns, in every mode in which its clocks are
       asynchronous, and the paths from ``rst_n`` into both reset
       synchronizers alike. The flow's placement and repair see the bound.
       With the skew limit of both trees, the bits of one change reach
       their flops within 2.7 ns of each other.
     - the own group check on the record layout (run 45), and in CI on the
       placed layout, each with its fault runs; ``make directed-skew``
       shows the failures that a bit two edges late gives
   * - 48
     - With crossing paths of 6 ns the wait of a target word after a
       register write is 9 ``hclk`` cycles at some phases, not the 8 that
       the interface gave.
     - minor
     - The group bound of row 47 leaves at most 2.2 ns of crossing delay
       each way over the round trip, and the wait stays 8 up to 4.9 ns
       each way, so the interface gives 8 alone.
     - ``make directed-figures`` over 32 phases at 0 and 2.2 ns each way,
       and single runs up to 5.0 ns
   * - 49
     - The specification said that the sending side holds each value of a
       group for two receiving cycles, but CLAMP, PROTO and the acknowledges
       can change on neighbouring ``clk`` edges.
     - minor
     - The specification now says that states shorter than two receiving
       cycles may be skipped, and that every bit whose change must be seen
       is held until it is answered.
     - the directed tests (no harm found)
   * - 50
     - ``hresetn`` alone changes ``hclk_up``, ``config_req``, ``target_req``
       and ``core_down_seen`` through their flops' reset pins, which static
       timing does not trace, so the group bound of row 47 does not hold
       that change. Only the recovery check of the release bounds the reset
       wire to those pins, and it lets one bit change about 10 ns after
       another, two ``clk`` edges, so that ``config_take`` can fire on a
       request never made. ``trst_n`` into ``u_mbist_sync`` and the core
       reset into ``u_regs.u_sync_to_hclk`` take the same way.
     - minor
     - Release 1.4.2 holds each reset's path to those reset pins to 4.0 ns
       from its start, the core reset's in the constraints and
       ``hresetn``'s and ``trst_n``'s in the flow's constraints, so the bits
       of one reset change reach their first stages within 6.1 ns of each
       other with the receiving tree's skew.
     - the own group check, which traces the arcs through reset pins, on
       the record layout, with its fault runs (the constraints of release
       1.4.1, and a slow reset wire)
