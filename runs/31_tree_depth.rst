========================================
Clock tree design 1: a shallow tree (31)
========================================

Release 1.3's RTL (release 1.2.1's with IDCODE 3) was synthesized once
(56,328 cells) and laid out with release 1.2's settings, and then with the
tree's settings changed, restarting from the same placement. Each layout was
judged by the own clock check (``make check-clock``) on its routed DEF and by
the clock sink report (``make clock-branches``). The other layouts of this
run and of runs 32 and 33 were made at seven threads in a working copy each.

Cause
-----

On release 1.2's settings the tree builder spaced its buffers at the least
distance it takes (151 um, one stage per 40 rows, against the 100 um asked)
and aimed at 84 ps of slew at the registers:

::

    [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um.
    [INFO CTS-0102]  Path depth 24 - 33
    [INFO CTS-0901]  Latency 2259.8 - 2494.5 ps, skew 234.7 ps

The tree was 24 to 33 cells deep with 2,379 buffers, and the insertion delay
at slow reached 2.715 ns. Run 30 showed that the skew with derates is
``0.1 Lmax + 0.95 S``, so the depth costs about 0.27 ns of derate alone.

Fix
---

No buffer spacing is forced, and the slew aim at slow is 0.16 ns
(``-max_slew 0.16``), which leaves about 0.11 ns at typical against the
limit of 0.15 ns there. A second layout also bounds the tree's own skew at
0.08 ns in place of 0.20 ns, so that the builder balances its branches
more closely.

.. list-table::
   :header-rows: 1

   * - layout
     - depth, buffers
     - builder's estimate, derates (ns)
     - insertion / skew, slow, derates (ns)
     - skew typ / fast (ns)
     - spread without derates (ns)
   * - release 1.2's settings
     - 24 to 33, 2,379
     - 0.472
     - 2.715 / 0.614
     - 0.398 / 0.283
     - 0.374
   * - no spacing, slew aim 0.16 ns
     - 7 to 10, 1,489
     - 0.438
     - 1.983 / 0.602
     - 0.411 / 0.340
     - 0.435
   * - the same, skew bound 0.08 ns
     - 9 to 12, 1,540
     - 0.313
     - 2.188 / 0.545
     - 0.369 / 0.274
     - 0.354

The first layout on release 1.2's settings fails the specification's 0.6 ns
with the new synthesis, by 14 ps. The shallow tree takes 0.7 ns off the
insertion delay, but its branches spread further apart. With the tighter
bound the tree is two cells deeper and the skew falls to 0.545 ns.

Calibration
-----------

The global route stage now writes the layout and its parasitics, and
``make clock-grt`` times the tree on them exactly as the own check times the
routed tree. On the third layout:

.. list-table::
   :header-rows: 1

   * - estimate
     - insertion (ns)
     - skew (ns)
   * - tree builder, placement (CTS-0928)
     - not given
     - 0.313
   * - global routes (``make clock-grt``)
     - 2.175
     - 0.584
   * - routed, own clock check
     - 2.188
     - 0.545

The builder's estimate is 0.23 ns kinder than the routed tree. The global
routes' estimate is within 0.04 ns of it, on the safe side, so trees are
judged there.

What limits it
--------------

On the routed tree with the bound of 0.08 ns, the rising edges alone spread
over 0.279 ns and the falling edges over 0.262 ns without derates, and the
falling edge reaches each sink 0.024 to 0.169 ns (mean 0.095 ns) ahead of
the rising one. Grouped by the last clock gate on the path, the groups'
mean arrivals lie 0.22 ns apart. Run 32 takes up the balance, and run 33
the difference between the edges.

Two lists of inverters alone for the tree (``-buf_list`` of inverters of
sizes 2 to 16, and of 1 to 16) were tried at the tree stage. The builder
could not keep the slew limit with them (CTS-0914, up to 657 ps of slew at
a register), so neither layout was routed.
