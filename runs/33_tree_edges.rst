==========================================
Clock tree design 3: both edges alike (33)
==========================================

Cause
-----

The kit's smaller buffers pass a rising edge more slowly than a falling one.
From the slow Liberty at an input slew of 0.1 ns and a load near each
cell's own rating:

.. list-table::
   :header-rows: 1

   * - cell
     - load (pF)
     - rise (ns)
     - fall (ns)
     - rise less fall (ns)
   * - ``sg13g2_buf_4``
     - 0.156
     - 0.341
     - 0.297
     - 0.044
   * - ``sg13g2_buf_8``
     - 0.187
     - 0.241
     - 0.240
     - 0.001
   * - ``sg13g2_buf_16``
     - 0.374
     - 0.242
     - 0.241
     - 0.001
   * - ``sg13g2_lgcp_1`` (clock gate)
     - 0.023
     - 0.256
     - 0.224
     - 0.032

The tree builder picks sizes from the whole buffer family, so each small
buffer on a path adds to the gap between the edges that run 32 measured.

Fix
---

The tree is built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone. Two
other lists were laid out beside it, each with and without run 32's
balance on the global routes.

.. list-table::
   :header-rows: 1

   * - cells
     - balance on the global routes
     - skew on the global routes (ns)
     - insertion / skew, routed (ns)
     - falling edge ahead of rising, min / mean / max (ns)
   * - ``buf_8``, ``buf_16``
     - no
     - 0.539
     - 2.191 / 0.544
     - -0.052 / 0.046 / 0.105
   * - ``inv_8``, ``inv_16``, ``buf_8``, ``buf_16``
     - no
     - 0.597
     - 2.074 / 0.536
     - 0.005 / 0.060 / 0.112
   * - ``inv_8``, ``inv_16``, ``buf_8``, ``buf_16``
     - yes
     - 0.511
     - 2.118 / 0.564
     - 0.005 / 0.057 / 0.103
   * - ``buf_8``, ``buf_16``
     - yes
     - 0.495
     - 2.183 / 0.492
     - -0.037 / 0.048 / 0.105

The last layout is kept. At slow its rising and falling edges each spread
over 0.440 ns with derates (0.244 and 0.249 ns without), and over both edges
0.492 ns, 0.095 ns under release 1.2.1's 0.587 ns. At typical and fast the
skew is 0.364 and 0.292 ns.

What limits it
--------------

The gap between the edges now follows the clock gates on the path, which the
kit has in one size only:

.. list-table::
   :header-rows: 1

   * - clock gates on the path
     - sinks
     - falling edge ahead of rising, mean (ns)
     - rising edge, without derates (ns)
   * - 0
     - 181
     - -0.020
     - 1.834 to 1.876
   * - 1
     - 4,820
     - 0.037
     - 1.841 to 2.053
   * - 2
     - 2,229
     - 0.079
     - 1.867 to 2.079

The register-group gates below the unit gates hold both ends of the skew:
the latest rising edge (2.079 ns) and the earliest falling edge (1.780 ns)
are both on two-gate paths. The spread over both edges is 0.299 ns without
derates, and the latest arrival of 2.079 ns puts 0.208 ns of derate on top.
A skew of 0.45 ns would need a spread of 0.255 ns at that insertion delay.

Moving the falling edge later at the root by the mean gap was weighed: it
would need a cell with a slow falling edge (an OR gate gives 0.04 to
0.08 ns) in front of the tree, whose own delay of about 0.25 ns adds 0.025 ns
of derate and takes back most of the gain. It was not laid out.

Not run on these layouts: the whole sign-off. The kept settings were laid
out again in the working build at eight threads (run 34).
