=====================================
Multiplier study for release 1.1 (13)
=====================================

The six 24x24 multipliers take 23,887 of release 1.0's placed cells, so the
recovery of release 1.1 starts with them. Each multiplier form was
synthesized alone, with the cells, rules and register settings of the
synthesis script, at the period (7.518 ns) and at 6.018 ns to see each form
1.5 ns inside the cycle. The forms and the scripts of this study are not
kept in the repository, which holds one design; the chosen form is now
``rtl/lane_multiplier.v`` and ``rtl/rot_mult.v``. The port budgets come
from the routed timing of release 1.0: operands arrive 5.9 to 6.3 ns after
the clock there (4.0 ns was taken, before wires), and the rotation product's
users leave it 3.0 ns. ``tree`` writes the digit rows and a carry-save tree as gates,
``rows`` writes the digit rows and leaves their sum to synthesis as one
operator, and ``whole`` is one product operator; each registers its 48-bit
product in stage 2.

Cause
=====

The present products already get radix-4 digits from synthesis: release
1.0's lane multiplier holds 374 ``a22oi`` cells and its rotation multiplier
317, against 368 and 316 in the ``rows`` form, whose twelve 25-bit digit
rows are written out. Recoding by hand therefore saves little. What saves is
the structure around it:

- stage 2 holds one 48-bit product word instead of two half products, 26
  fewer flops a lane and 25 a rotation multiplier, with one carry network
  instead of two;
- a negated lane product flips the sign of every digit, so stage 3 adds two
  words instead of four;
- the rotation product is registered, so its final adder leaves the paths of
  the sum of squares and the score slots.

Results
=======

Cells and area of one multiplier alone, at the slow corner. Area with scan
flops counts every flop as the scan flop of the layout. Arrival is the worst
path into the stage by the synthesis reports (ideal clock, wires by fan-out,
before repair), counted from the clock edge. The rotation multiplier's last
column is the arrival at its product port, against 4.29 ns (7.518 ns less
the 3.0 ns budget and uncertainty). Synthesis' own layout estimate meets both
periods in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 9 7 11 11 9 9 10 9

   * - form
     - cells
     - flops
     - area (um2)
     - with scan flops (um2)
     - stage 2 arrival (ns)
     - stage 3 or port arrival (ns)
     - cells at 6.018 ns
     - stage 2 arrival at 6.018 ns
   * - ``lane_multiplier`` (1.0)
     - 3,251
     - 188
     - 39,238.6
     - 41,989.2
     - 7.52
     - 7.62
     - 3,276
     - 5.86
   * - ``lane_multiplier_tree``
     - 2,845
     - 162
     - 36,509.6
     - 38,875.6
     - 7.37
     - 7.46
     - 3,070
     - 6.00
   * - ``lane_multiplier_rows``
     - 2,881
     - 162
     - 35,865.8
     - 38,224.6
     - 7.44
     - 7.38
     - 2,942
     - 5.90
   * - ``lane_multiplier_whole``
     - 3,006
     - 163
     - 36,040.6
     - 38,435.6
     - 7.33
     - 7.40
     - 3,098
     - 6.02
   * - ``rot_mult`` (1.0)
     - 3,011
     - 129
     - 34,345.5
     - 36,239.7
     - 7.53
     - 4.56
     - 3,049
     - 5.93
   * - ``rot_mult_tree``
     - 2,789
     - 104
     - 32,846.4
     - 34,377.7
     - 7.55
     - 0.33
     - 2,927
     - 6.11
   * - ``rot_mult_rows``
     - 2,653
     - 104
     - 30,932.6
     - 32,471.3
     - 7.43
     - 0.33
     - 2,760
     - 5.86
   * - ``rot_mult_whole``
     - 2,787
     - 104
     - 30,908.5
     - 32,439.8
     - 7.18
     - 0.33
     - 2,849
     - 6.04

The ``rows`` form is chosen for both. It has the least area with scan flops
of either multiplier and the fewest cells of the rotation multiplier. The
``tree`` form saves 36 more cells in a lane but takes 1.7% more area there,
and loses on both counts in the rotation unit, because the carry-save adders
on words leave many half adders. For the six multipliers the ``rows`` form
takes 16,830 cells and 856 flops against 19,026 and 1,010, and 217,841 um2
with scan flops against 240,436 um2: 2,196 cells (11.5%) and 22,595 um2
(9.4%) fewer. That is short of the 5,000 to 8,000 cells that the recovery
plan expects from the multipliers, unless the layout's repair around them
shrinks by as much again, which only a placement trial can show.

Built 1.5 ns inside the cycle, the ``rows`` form takes 61 more cells in a
lane and 107 in the rotation unit, no more than the present forms pay, so its
stages are no deeper than release 1.0's.

Equivalence
===========

A cycle-by-cycle comparison bench ran 1,500,000 cycles with 1,312,309 lane issues
and 1,124,868 rotation starts, half of the operands corner values (zero, all
ones, the most negative and most positive words, one, unity, single bits),
every rounding shift 0 to 63 under each setting of negate and accumulate,
every bias shift 0 to 63 with the bias on and off, and 23 resets in flight.
No form differed from release 1.0 in any cycle. The bench caught each
damaged ``rows`` form: a rounding
shift of 47 dropped, the bias shift cut to five bits, and a wrong sign bit
of the doubled coefficient.

A proof in three steps for each multiplier showed the ``rows`` form equal
to release 1.0: release 1.0 against a reference model by a one-clock
induction step, the reference against the ``rows`` form register by
register, and the lemmas of the rows, the sign offset and the digits. Each
step took under 4 s and failed on its damaged input. The two steps that join them, the distributive
law over the digit rows and over the split multiplicand, are integer algebra
and were not machine-checked: a SAT proof of the split against one product
operator ran out after 600 s. The equivalence checker, given release 1.0's
RTL of the lane multiplier against the synthesized ``rows`` form with free
registers, ran out of its 900 s budget undecided; the rotation pair was
stopped before its end. Each form's own RTL against its synthesized netlist,
with synthesis' hints, was proved equal in under 5 s, the present forms
included.

Not run
=======

- No layout, so the placed cells, the setup repair and the wire delay of the
  new stage 2 are not known.
- The ``tree`` and ``whole`` forms are checked by the random comparison only.
- The design's own testbench, its coverage and its mutants were not run in
  this study; they run on the design with the ``rows`` form (see Runs).
