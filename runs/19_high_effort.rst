====================================
High synthesis effort, laid out (19)
====================================

The plan's Recovery section names high synthesis effort for about 1,400
cells. This run laid it out once, with every other input that of commit
386c366, at three to six threads, and judged it with ``signoff run --only
size,slack,electrical``, the own clock check and a count of the final DEF's
placed cells (every instance but fill, decap and the SRAM macros).

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (default effort)
     - run 19 (high effort)
   * - synthesized cells
     - 56,195
     - 54,824
   * - placed cells
     - 66,016
     - 64,367
   * - setup at slow (sign-off)
     - +0.217 ns
     - +0.533 ns
   * - hold at fast (sign-off)
     - +0.049 ns
     - -0.0001 ns, one endpoint: lane 1's diagonal word bit 5 into its
       SRAM's B_DIN[5], in the bist mode
   * - clock insertion / skew with derates, slow (own check)
     - 2.737 / 0.561 ns
     - 2.770 / 0.552 ns

High effort saves 1,649 placed cells and still misses 62,000 by 2,367. It
was not adopted for this release: its layout misses hold by 0.1 ps at one
SRAM input, which an ECO would have to mend, and it would need a whole
sign-off of its own. The cell breakdown stopped on two generated cells that
reach no unit through their loads or drivers, so this layout has no
breakdown by unit. Not run: the whole sign-off, the power check.
