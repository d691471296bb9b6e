=============================
Earlier releases rebuilt (38)
=============================

The held testbench is release 1.2.1's since release 1.3, so a sign-off run
at an earlier commit fails the lock check. Each earlier release was instead
rebuilt from a clean checkout of its commit, in an empty build folder at the
commit's own thread count, and its final DEF compared with the checksum
that its runs recorded.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - minutes
     - final DEF (SHA-256)
     - recorded in
   * - 1.2
     - 1f8b7ab
     - ``make final views``
     - 5, with the next row
     - ``092415a1860dade2...``, equal
     - runs 23, 25 and 29
   * - 1.2.1
     - 1f8b7ab
     - ``make eco-release ECO=1.2.1`` after the row above
     - with the row above
     - ``900d8369827b4b89...``, equal
     - runs 27 to 29
   * - 1.1
     - b9c3bf2
     - ``make final``
     - 3
     - ``9a5fbcf6aed9fcc6...``, equal
     - run 21
   * - 1.0
     - b379d62
     - ``make final``
     - 2
     - ``a5141bcae627e132...``
     - none

Runs 07 to 09 of release 1.0 matched each other but kept no checksum, so
release 1.0's is recorded here for the first time. Its rebuilt layout places
73,878 cells, as run 07 counted (``make cells CELLS_EXPECT=73878`` at that
commit), and release 1.1's 66,016, as run 17 did. The views of releases 1.1
and 1.0 were not rebuilt, and no sign-off ran on any of these layouts.
