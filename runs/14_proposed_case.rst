========================================================
Proposed bench case for the forward-solve hold gate (14)
========================================================

The sequencer holds each forward-solve broadcast in ``hold_f_y`` and
``hold_f_k``, clocked by the gate ``u_seq.u_gate_hold_f`` on ``take_f``.
Sign-off's mutants check on the recovered RTL (``signoff run signoff/ace.toml
--only lock,design,bench,mutants``, 514 s of mutants at three threads)
catches 25 of 30 mutants against a bar of 26, with one survivor that release
1.0 did not have::

    survivor 17 (all): rtl/ace_clock_gate.v:9: u_seq.u_gate_hold_f.clk inverted at pin CLK of u_seq.u_gate_hold_f.u_cell

Cause
=====

With the gate's clock pin inverted, the latch of the gating cell is open
while ``clk`` is high and the gated clock rises at the falling edge. The two
registers then take the same broadcast half a cycle early. No lane reads
them in that half cycle, and the sequencer's unit clock is enabled while its
engine is active, so we found no port that differs in any cycle, and the held
bench passes. Sign-off's proof of the mutant was left undecided. Only a check
inside the design has been seen to catch it.

Proposed case
=============

Two checkers are proposed in ``tests/proposed``, each bound into the design:

- ``hold_f_phase_check.sv`` is bound into ``seq``. It compares ``hold_f_y``
  and ``hold_f_k`` at each falling edge of the sequencer's clock with their
  values just before the next rising edge, and fails on any difference. Pairs
  are compared only when reset was high at both edges, and on four states, so
  an unloaded register does not fire it. It prints one line at the first
  forward-solve broadcast, so a run that never exercises the gate is seen.
- ``gate_phase_check.sv`` is bound into the kit's gating cell. It fails when
  a gated clock rises in a time step without a rising edge of ``clk`` or
  ``hclk`` or any edge of ``tck`` (the TAP's falling-edge registers are
  gated on the inverted ``tck`` in the netlist). The edges are found with
  ``$sampled``, so the check does not race the bench's clock processes.

The first is the check as the fault is described. The second is needed
because sign-off simulates each mutant on a flattened netlist of the RTL,
where no ``seq`` module is left and the first bind finds no target. The
gating cell keeps its name there, so the second check runs in every mutant.

``make proposed-case`` runs the held bench with both files added, on the RTL,
with ``+test=zeros``. That is the shortest run with forward-solve broadcasts
(384 of them, against 480 in ``lines`` and none in ``idle``). ``make
proposed-case-fault`` runs it again on a copy of ``rtl/seq.v`` in
``build/proposed`` whose hold gate takes ``~clk``, and passes only if the
copy differs in that one line, the run exits non-zero, and both checkers'
messages are in the log.

Results
=======

The design run (``make proposed-case``, 2.4 s with compile)::

    INFO case zeros: 1 streams, 1 record segments, N 40 G 0
    INFO hold_f check: first forward-solve broadcast at 11891.0 ns
    INFO 35 records received, 35 expected, 96 beats sent, 93 AHB transfers, 6 TAP cycles
    BENCH PASS

The mutant run (``make proposed-case-fault``, 2.4 s). The bench itself still
passes, and the two checkers' messages are::

    hold_f changed while clk was low: y 74a0000000005220004f000071c000 to 65100000000078e00046000043a000, k 0dfcd40e to 0cfcd44d
    gated clock rose at 11887.258 ns with no rising edge of clk or hclk and no edge of tck: clk 0, hclk 0, tck 0
    384 hold changes and 384 gated clock rises out of phase; proposed case failed on the mutant

With the checkers left out (``PROPOSED_FILES=``), the mutant run exits 0 with
``BENCH PASS`` and the fault target fails, so the catch is the checkers' own.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, no mutant
     - mutant 17
   * - held bench alone, simulator, zeros
     - pass
     - pass
   * - with the checkers, simulator, all 12 runs
     - 12 pass, no checker message
     - zeros fails (384 and 384 messages)
   * - with the checkers, Verilator as sign-off builds the bench, all 12 runs
     - 12 pass
     - not built on the RTL
   * - with the checkers, sign-off's flat mutant netlist in Verilator, all 12 runs
     - 12 pass
     - 11 fail on the gating-cell check, ``idle`` (no broadcast) passes
   * - sign-off's mutants check with the checkers in a scratch copy of the bench list
     - bench 17 of 17
     - caught by ``test=zeros``; 26 of 30 (all), 16 of 20 (control)

The Verilator runs use the command line that sign-off wrote for its bench and
for its mutant bench, with the two files added after ``tb/ace_tb.sv``. The
scratch copy was a clone in the build folder whose ``design.json`` lists the
two files among the bench files, run with ``--only design,bench,mutants``.
The other eight survivors stay: 14, 27, 30, 31, 90, 93, 103 and 107.

A first form of the gating-cell check took each clock's previous value from a
copy delayed by 1 ps. That made the bench's twelve runs take 135 s in
Verilator against 15.6 s without the checkers, and the mutants check 1,264 s
against 514 s. With ``$sampled`` the runs take 19.6 s and the mutants check
556 s.

Failed and not checked
======================

- Sign-off's design check fails the scratch copy::

      fail bench/inside: 2 places where the bench reaches inside the design: tests/proposed/hold_f_phase_check.sv:44 bind seq, tests/proposed/gate_phase_check.sv:28 bind sg13g2_slgcp_1

  The bench may not reach inside the design, and a bind is counted as doing
  so. Neither checker can therefore go into the held bench as it stands, and
  no port-level case is known that sees this mutant.
- On the synthesized netlist (141 gating cells, some on ``hclk`` and on the
  inverted ``tck``), in the simulator with the kit's models, neither checker
  printed a message in any of the 12 runs. ``mbist`` and ``resets
  +reset=core`` failed there on the bench's own lines, with or without the
  checkers, because that set-up has the kit's SRAM models without planted
  faults. Sign-off's gate-level runs were not made, and no final netlist was
  built.
- From random starts (``+verilator+rand+reset+2``) the RTL fails before reset
  on an assertion in ``rtl/rot.v``, with or without the checkers. Sign-off
  does not run the RTL that way.

Withdrawn
=========

The bench may not reach inside the design, so neither checker can ever join
it. Release 1.1 therefore withdraws both, with their make targets. This
record stays as the analysis of survivor 17, and the checkers can be read in
the history at commit aacb7ac (``tests/proposed/``). The survivor is listed
with its reason in the specification's Status section.
