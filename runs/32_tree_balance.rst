======================================================
Clock tree design 2: balance on the global routes (32)
======================================================

Cause
-----

Run 31's third layout met its own skew bound on the tree builder's
placement estimates, yet its routed branches lay up to 0.22 ns apart. The
global routes' estimate of the same tree came within 0.04 ns of the routed
figure, so the tree is evened out once more on the global routes, where the
estimate can be trusted.

Fix
---

The router's tree repair (``repair_clock_tree -no_timing -max_skew 0.08``,
up to four rounds) runs in the global route stage, inside an incremental
global route, after the estimate from the global routes. Both layouts start
from run 31's third one.

.. list-table::
   :header-rows: 1

   * - layout
     - repair's own skew measure (ps)
     - skew on the global routes, derates (ns)
     - insertion / skew, routed, derates (ns)
     - skew typ / fast (ns)
   * - repair after the tree, on placement estimates
     - 213.4, round undone at 233.7
     - not measured
     - as run 31
     - as run 31
   * - repair on the global routes
     - 297.6 before, 197.0 after four rounds
     - 0.541
     - 2.196 / 0.551
     - 0.370 / 0.276

On the placement the repair's only round made the tree worse by its own
measure and was undone, so that layout was not routed further. On the global
routes it kept four rounds and took its own measure from 297.6 to 197.0 ps.

What limits it
--------------

The routed tree is better balanced on each edge but not over both:

.. list-table::
   :header-rows: 1

   * - edges (routed, slow)
     - with derates (ns)
     - skew
     - without derates (ns)
     - spread
   * - rising
     - 1.771 to 2.196
     - 0.425
     - 1.864 to 2.091
     - 0.227
   * - falling
     - 1.645 to 2.125
     - 0.480
     - 1.732 to 2.023
     - 0.292
   * - both
     - 1.645 to 2.196
     - 0.551
     - 1.732 to 2.091
     - 0.359

The rising edges alone would meet 0.45 ns. The falling edge reaches every
sink 0.046 to 0.182 ns (mean 0.114 ns) ahead of the rising edge, and the
skew over both edges pairs the earliest falling edge with the latest rising
one. Run 33 takes up that difference.
