========================
Mantid-ACE specification
========================

Mantid-ACE is a hyperspectral target detector for IHP SG13G2 at 133 MHz. It
sits in the payload processor between the radiometric corrector and the
downlink packetizer. For each pixel it keeps the Cholesky factor of the
background correlation over a trailing window of the same line, forward-solves
the test pixel and four target signatures against that factor, and reports
each target whose adaptive coherence score reaches a programmable threshold.
Pixels arrive as 32 bands of 16 bits on AXI4-Stream with the scene mean
already removed, and results leave as 32-bit records on AXI4-Stream.

The block is one flat level, ``ace``, with the top module ``ace_top``. It
holds 11 SRAM macros. The requirements estimated about 31,000 placed cells,
and the size is corrected to about 64,000 synthesized and 74,000 placed cells
(see Cells). We do not harden a partition, because a block of this size lays
out flat in minutes and a hierarchy would only add views and flat timing. What is seen at the ports
and registers is given in the interface (Mantid-ACE interface). The faults
found in the review of this plan, and their fixes, are listed in the design
review (Design review).

Algorithm
=========

Window and factor
-----------------

For test pixel ``t`` of a line (numbered from 0) the window holds the
spectra ``t-G-N`` to ``t-G-1`` of the same line that exist. ``N`` is the window
length (1 to 64) and ``G`` the guard (0 to 8). With the regularization ``d``
the background correlation is

.. math::

   R = d I + \sum_{s \in W} s s^T = L L^T

and the block keeps its lower triangular factor ``L``. At the first pixel of a
line ``L`` is set to ``sqrt(d) I`` (diagonal equal to DIAG,
off-diagonals 0) and the window is empty. While the window fills, pixels are
scored against the partial window and their records carry the partial flag.

Moving from pixel ``t-1`` to ``t``, the spectrum ``u = s(t-G-1)`` enters the
window by a Givens rank-one update of ``L``, and once the window is full the
spectrum ``w = s(t-G-N-1)`` leaves it by a hyperbolic downdate. A pixel with
no entering or no leaving spectrum gets the identity rotation in that place,
so all pixels run the same schedule.

``N``, ``G``, DIAG, the threshold, the target enables and the library half
are latched when the sequencer starts loading the vectors of the first pixel
of a line, and they travel with that line to its records. A change written
during a line therefore takes effect at the next line start, and the pixels
of the old line still buffered in the ring are scored and reported with the
old values.

Update, downdate and forward solve
----------------------------------

The three operations run column by column. For column ``j`` the rotation unit
takes the pivot of the row ``j`` and forms the rotation, and each lane applies
it to each of its rows ``i > j``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - chain
     - pivot in the rotation unit
     - element operation in the lanes
   * - U (update)
     - ``x = L_jj^2 + u_j^2``, ``L'_jj = sqrt(x)``, ``c = L_jj / L'_jj``,
       ``s = u_j / L'_jj``
     - ``L' = c L + s u``, ``u' = c u - s L``
   * - D (downdate)
     - ``x = L'_jj^2 - w_j^2``, ``L''_jj = sqrt(x)``, ``c = L'_jj / L''_jj``,
       ``s = w_j / L''_jj``
     - ``L'' = c L' - s w``, ``w' = c w - s L'``
   * - F (forward solve)
     - ``y^k_j = b^k_j / L''_jj`` for the five vectors
     - ``b^k' = b^k - L'' y^k_j``

The five vectors of the forward solve are the test pixel ``b^0 = p`` and the
four active targets ``b^1`` to ``b^4``. Their solutions are ``y = L^-1 p``
and ``z_k = L^-1 t_k``. U and D take four products for each element, F takes
five. The rotation unit forms the divisions above from one reciprocal square
root of ``x``. Both ``c`` and ``s`` are ``rsqrt(x)`` times the old diagonal
and the pivot, the new diagonal is ``x rsqrt(x)``, and the forward-solve
pivots use the reciprocal of the diagonal after D, which is ``rsqrt(x)`` of
the D step.

Score
-----

The score unit accumulates ``y^T y``, ``z_k^T y`` and ``z_k^T z_k`` from the
pivots of the F chain. Slot ``k`` reports a detection when it is enabled and

.. math::

   (z_k^T y)^2 \ge \theta \, (z_k^T z_k)(y^T y)

with both norms above zero. The score is not divided out, so no divider is
needed. A zero target would otherwise pass for all pixels (``0 >= 0``), and a
pixel equal to the scene mean would pass for all targets.

Clamp and rebuild
-----------------

Through rounding, ``x`` of a downdate can reach zero or below. The rotation
unit clamps ``x`` to a floor in the update and the downdate alike and sets the
sticky CLAMP status, and the line-end record reports the clamp.

A clamped downdate leaves a factor that is wrong for the rest of the line, so
it is not used further. When any downdate rotation of pixel ``t`` clamps, the
results of that pixel are discarded, ``L`` is reset to DIAG times the
identity, and the factor is rebuilt by update-only passes with the spectra
``t-G-N`` to ``t-G-1`` that exist, oldest first. Pixel ``t`` is then
forward-solved and scored on the rebuilt factor. The ring still holds these
spectra because they are inside the window. A clamped update sets CLAMP but
starts no rebuild, because an update only adds to ``R``.

The sequencer runs the rebuild as ``N`` passes, one at a time, in the slice
set of pixel ``t``. Each pass updates with one spectrum, with the downdate and
the solve off, and the first pass starts from DIAG times the identity. The
last pass also loads the test pixel and the targets and is solved and
scored, which gives the records of pixel ``t``. Update clamps during the
passes count for the clamp bit of the line. The first pixel of the next line
waits while a rebuild can still come from the old line.

The DIAG register clamps a written value below its minimum and reads back the
clamped value, so ``d`` is never zero.

Reciprocal square root
----------------------

Each rotation needs ``1/sqrt(x)``. A plain Newton step from a seed with
relative error ``e`` always lands low by about ``1.5 e^2``, so each rotation
would shrink the factor slightly while each downdate removes the whole leaving
spectrum. Over a long line the factor then keeps a negative residue of the old
background, and a change of background can make ``R`` indefinite. A constant
added to the Newton step only recentres the mean error and leaves a fixed bias
in each column whose ``x`` stays in one table interval. The step therefore
carries a second-order term,

.. math::

   h = \frac{3 - t}{2} + \frac{3}{8} (t - 1)^2, \qquad t = x y_0^2,

which leaves a relative error of about ``2.5 e^3`` with a mean near zero. The
square ``(t - 1)^2`` is small (12 bits by 12 bits) and has a squarer of its
own outside the two main multipliers. The seed table has 64 entries in each
of the two octaves of the normalized ``x``, 128 in all.

The table was sized with the rsqrt study of the reference model
(``python3 model/study_rsqrt.py``). Its line has
2,000 pixels with ``N`` = 64 and ``G`` = 8, vegetation up to pixel 999 and
water at 0.6 of its brightness from pixel 1,000. The factor error is the
largest entry of ``F^-1 L L^T F^-T - I``, with ``F`` a fresh double-precision
Cholesky factor of ``R``, and the score error is taken against a
double-precision ACE.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - rsqrt
     - factor error at pixel 999
     - factor error at the end
     - largest score error after the step
   * - exact (24-bit format alone)
     - 4.7e-2
     - 4.4e-2
     - 0.034
   * - plain Newton step
     - 1.5e-1
     - 3.5e-1
     - 0.68
   * - plain step and constant, 128 entries
     - 3.5e-2
     - 7.0e-2
     - 0.042
   * - plain step and constant, 256 entries
     - 4.2e-2
     - 3.9e-2
     - 0.030
   * - second-order step, 64 entries
     - 4.3e-2
     - 4.1e-2
     - 0.043
   * - second-order step, 128 entries (chosen)
     - 7.0e-2
     - 3.8e-2
     - 0.020

All variants run with the rebuild of section Clamp and rebuild. Apart from
the plain step, they stay at the error of the 24-bit
format itself, which grows with the square root of the line length. The
constant leaves a bias of up to about 1.5e-5 in a column whose ``x`` stays in
one table interval, and that bias grows linearly with the line, while the
second-order error stays below 5e-7. The chosen core has a mean score error
of 0.003. If the squarer must go, the same datapath runs the plain step with
the constant ``B = 73954661`` (``b`` = 8.41e-6) in ``H`` and ``sq = 0``.

Each variant, the exact rsqrt too, clamps one downdate on the study line
near pixel 1,072, when the last bright spectrum leaves. There ``r1`` carries
an absolute error of a few LSBs times ``r1``, and ``x`` of the downdate falls
below the floor. The rebuild restores the factor, so it is part of normal
operation on real scenes. With ``N`` below 32 and a small DIAG, ``R`` has low
rank plus ``d I`` and downdates clamp at nearly every pixel (``N`` = 8 with
DIAG = 32 clamps from the first downdate on). A DIAG of a few times the
sensor noise in counts avoids this.

Fixed-point formats
-------------------

The reference model is bit-exact to the RTL. It also reports the score error
against a double-precision ACE. The definitions below are the ones it
implements.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - format
     - value
   * - band at the input
     - signed 16-bit ``s``
     - ``s``
   * - factor ``L``, vectors ``u``, ``w``, ``b``
     - signed 24-bit
     - LSB ``2^-5``, a band enters as ``s << 5``
   * - DIAG
     - unsigned 23-bit, at least 32
     - ``sqrt(d)`` with LSB ``2^-5``
   * - rotation ``c_m``, ``s_m``, shift ``k``
     - signed 24-bit, 5-bit
     - ``c = c_m 2^-k``, ``s = s_m 2^-k``
   * - solve ``y_m``, shift ``ky``
     - signed 24-bit, 6-bit
     - ``y = y_m 2^-ky``, ``ky`` = 63 for ``y = 0``
   * - seed ``Y0`` and its square ``Q``
     - unsigned 11-bit and 22-bit
     - ``y0 = Y0 2^-11``, ``Q = Y0^2``
   * - Newton factor ``H``
     - unsigned, about ``2^22``
     - ``h = H 2^-22``
   * - score accumulator ``A``, exponent ``eA``
     - signed 40-bit, 7-bit
     - ``A 2^(16 - eA)``
   * - THRESH
     - unsigned 16-bit
     - ``theta`` with LSB ``2^-16``

We use these operators on integers:

- ``a >> k`` is the arithmetic (floor) shift and ``a << k`` is exact.
- ``rnd(a, k) = (a + 2^(k-1)) >> k`` for ``k >= 1`` and ``rnd(a, 0) = a``,
  which rounds half up.
- ``sat24(a) = min(max(a, -2^23), 2^23 - 1)``.
- ``bitlen(z)`` is the number of bits of ``z >= 0``, with ``bitlen(0) = 0``.
- ``lsc(z)`` for a signed 24-bit ``z`` is the largest ``k`` from 0 to 23
  with ``-2^23 <= z 2^k <= 2^23 - 1``, so ``lsc(0) = 23`` and
  ``lsc(2^22) = 0``.

Each line latches ``p = bitlen(DIAG) - 1`` (5 to 22) and the floor
``F = 2^(2p-2)``. Because ``R >= d I``, a true ``x`` is at least
``DIAG^2``, which is above ``F``, so ``x < F`` only follows a loss of
precision. The identity rotation is ``c_m = 2^22``, ``s_m = 0``, ``k = 22``.

Reciprocal square root core
---------------------------

The input ``x_f`` lies between ``2^8`` and ``2^47``.

#. Normalization. ``sh = 48 - bitlen(x_f)`` rounded down to even,
   ``xn = x_f << sh`` (so ``2^46 <= xn < 2^48``) and ``E = 23 - sh/2``
   (4 to 23). Then ``x_f = X 2^(2E)`` with ``X = xn / 2^46`` in ``[1, 4)``.
#. Index. ``o = xn[47]``, and the 7-bit index is ``{o, xn[46:41]}`` when
   ``o`` is 1 and ``{o, xn[45:40]}`` otherwise. Entry ``i`` of octave ``o``
   covers ``X`` from ``lo = 2^o (1 + i/64)`` to ``hi = 2^o (1 + (i+1)/64)``.
#. Table. ``Y0 = round(2^12 / (sqrt(lo) + sqrt(hi)))``, 1,026 to 2,040, which
   gives a seed with symmetric relative error over its interval, and
   ``Q = Y0^2``. A generator in the reference model writes the ROM.
#. ``xt = min(rnd(xn, 25), 2^23 - 1)``, which is ``X`` with 21 fraction bits.
#. ``P1 = xt Q``, so ``t = P1 / 2^43``.
#. ``d_t = rnd(P1, 26) - 2^17`` (signed 12-bit) and ``sq = d_t^2``.
#. ``H = rnd(3 2^43 - P1 + 384 sq, 22)``.

The core gives ``Y0``, ``xt``, ``H`` and ``E``.

Rotation
--------

A rotation of column ``j`` takes the diagonal ``a`` and the pivot ``v``. For U
these are ``L_jj`` and ``u_j`` with ``sigma = +1``. For D they are the
diagonal ``r1`` after ``U_j`` and ``w_j`` with ``sigma = -1``. Both ``u_j``
and ``w_j`` are taken after all earlier columns have been applied.

#. ``x = a^2 + sigma v^2``, exact.
#. ``clamp = (x < F)`` and ``x_f = clamp ? F : x``.
#. Core on ``x_f``.
#. ``n = min(lsc(a), lsc(v), 32 - E)``, ``a_n = a << n``, ``v_n = v << n``.
#. ``Pa = rnd(a_n Y0, 11)`` and ``Pv = rnd(v_n Y0, 11)``.
#. ``c_m = rnd(Pa H, 23)``, ``s_m = rnd(Pv H, 23)`` and ``k = E + n - 1``
   (3 to 31), so ``c = a / sqrt(x_f)`` and ``s = v / sqrt(x_f)``.
#. ``Pxy = rnd(xt Y0, 11)`` and the new diagonal
   ``r = min(rnd(Pxy H, 43 - E), 2^23 - 1)``, which is ``sqrt(x_f)``.
#. For D only, ``G = min(rnd(Y0 H, 11), 2^22)``, so
   ``1/sqrt(x_f) = G / 2^(22 + E)``.

A pixel without update broadcasts the identity for each ``U_j`` and keeps
``r1 = a``. A pixel without downdate broadcasts the identity for each
``D_j`` and keeps ``r_D = r1``, but the core still runs on ``x = r1^2`` to
give ``G`` and ``E`` for the forward solve. Only real rotations can clamp. The
diagonal after ``D_j`` goes back to the lane that holds row ``j``, since the
lane formula is not applied to a diagonal.

Each lane applies a rotation to each element of its rows ``i > j``:

- ``L' = sat24(rnd(c_m L + sigma s_m v, k))``
- ``v' = sat24(rnd(c_m v - s_m L, k))``

Forward solve
-------------

For column ``j`` the rotation unit takes ``b^v_j`` of the five vectors after
``F_0`` to ``F_(j-1)``, and ``G`` and ``E`` of ``D_j``. If ``b = 0`` then
``y_m = 0`` and ``ky = 63``. Otherwise ``n = lsc(b)``,
``y_m = rnd((b << n) G, 22)`` and ``ky = n + E`` (4 to 46), so
``y_m 2^-ky = b / L''_jj``. Each lane applies, for each row ``i > j`` and
each vector, ``b' = sat24(b - rnd(L'' y_m, ky))``.

Score arithmetic
----------------

After ``F_j`` the score unit forms nine terms from ``(y_m, ky)`` of the test
pixel and ``(z_m, kz)`` of each target slot: ``y_m^2`` with exponent
``2 ky``, ``z_m y_m`` with ``kz + ky`` and ``z_m^2`` with ``2 kz``. A term
``T = rnd(P, 16)`` with exponent ``e`` has the value ``T 2^(16 - e)``.

Nine accumulators (``yy``, four ``zy`` and four ``zz``) start each pixel at
``A = 0``, ``eA = 127``. A term is added as ``A = A + (T >> (e - eA))`` when
``e >= eA``, and otherwise as ``A = (A >> (eA - e)) + T`` with ``eA = e``.
A shift of 40 or more gives the sign. Columns are added in order, and 40 bits
cannot overflow.

After column 31, for each slot, the accumulators involved are reduced to
``q = max(0, bitlen(|A|) - 23)`` and ``M = |A| >> q``. Then
``P_L = M_zy^2`` with ``alpha = 2 q_zy - 2 e_zy``, and
``P_R = ((M_zz M_yy) >> 23) theta`` with
``beta = q_zz + q_yy - e_zz - e_yy + 7``. The slot detects when it is
enabled, ``A_yy`` and ``A_zz`` are not zero, and
``P_L 2^alpha >= P_R 2^beta`` holds exactly. A threshold of 0 therefore
detects all enabled slots with nonzero norms.

The results depend only on the order of dependencies: for each column ``j``
in turn, ``U_j`` in the rotation unit, ``U_j`` on the rows ``i > j``, then
``D_j``, then ``F_j`` in the same way, then the score terms of column ``j``.
The interleaving of the chains and the choice of multiplier do not change any
bit.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - unit
     - module
     - job
   * - window ring
     - ``ring``
     - AXI4-Stream input, assembly of the eight beats of a pixel, writes into
       five banks, reads of the test, entering and leaving spectra, read
       registers of each bank, bank select, vector bus to the lanes, occupancy
       and ``s_axis_tready``
   * - factor lane
     - ``lane``
     - rows of ``L`` in folded order in a two-port SRAM of its lane, one pipelined
       24x24 multiply-accumulate datapath for the rotation and forward-solve
       operations, ``LANES`` copies
   * - rotation unit
     - ``rot``
     - two pipelined 24x24 multipliers, ``x``, floor, normalization, seed
       table, Newton step, ``c``, ``s``, the new diagonal and its reciprocal,
       forward-solve pivots, broadcast to the lanes
   * - score unit
     - ``score``
     - accumulation of the three dot products on the free multiplier slots of
       the rotation unit, threshold compare, detection flags
   * - result FIFO
     - ``fifo``
     - 256x32 single-port SRAM FIFO, write priority, two-entry output
       prefetch, AXI4-Stream master
   * - sequencer
     - ``seq``
     - per-pixel schedule, line start, interleaving of the three column
       chains, FIFO reservation, records, unit clock enables
   * - registers
     - ``regs``
     - AHB-Lite slave on ``hclk``, configuration, status, target library
       write path into ``clk``
   * - target library
     - ``tlib``
     - 64x64 single-port SRAM on ``clk``, four active and four shadow targets
   * - memory BIST
     - ``mbist``
     - March C- controller on ``clk`` at core speed, a collar in each SRAM
       wrapper
   * - TAP
     - ``tap``
     - IEEE 1149.1 controller on ``tck``, 4-bit IR with BYPASS, IDCODE,
       MBIST control and MBIST status

Wrappers hold all kit cells that the RTL names: ``ace_sram_1p_256x64``,
``ace_sram_2p_256x32``, ``ace_sram_1p_256x32``, ``ace_sram_1p_64x64``,
``ace_clock_gate`` (``sg13g2_slgcp_1``), ``ace_sync`` and ``ace_reset_sync``.
Each SRAM wrapper contains an ``mbist_collar``, which expands the data
background to the word width, compares the registered read data and keeps a
sticky fail bit.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 26

   * - use
     - kit macro
     - count
     - size (um)
   * - window ring banks
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5
     - 784.48 x 118.78
   * - factor lanes
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - LANES
     - 702.83 x 136.97
   * - result FIFO
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
   * - target library
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36

In each wrapper ``A_DLY`` and ``B_DLY`` are tied to 1, and the functional and
BIST bit masks are tied to all ones because each write is a whole word.
``A_CLK`` and ``A_BIST_CLK`` (and ``B_CLK`` and ``B_BIST_CLK``) are driven by
one net. The kit's Liberty times read data only from ``A_CLK`` and ``B_CLK``,
so one net keeps those arcs true in BIST.

Each SRAM output goes straight into a register inside its wrapper, placed at
the macro's pins, and all muxing and logic follow in the next cycle. A read
requested in cycle 0 is therefore usable in cycle 2.

Window ring
-----------

The ring has 160 slots of one spectrum each. Slot ``s`` lies in bank
``s mod 5`` at words ``8 (s div 5)`` to ``8 (s div 5) + 7``, one word for each
beat, so a bank holds 32 spectra. The ring writes pixels in arrival order and
frees slots up to the oldest one that the sequencer still needs. When a write
and a read meet on one bank in one cycle, the read goes first and the write
waits in a two-entry input buffer. A pixel becomes visible to the sequencer
when its beat 7 is in its bank.

The sequencer reads one beat a cycle from the ring or from the target library,
not from both in one cycle. A request in cycle 0 reaches the vector bus
register in cycle 4 from either source. The request is registered in cycle 0,
the bank is accessed in cycle 1, the read register at the macro takes the
data at the end of cycle 2, and the bank select feeds the vector bus register
in cycle 3.

Lane memory
-----------

Rows of ``L`` go to lanes in folded order. With ``m = r mod (2 LANES)``, row
``r`` belongs to lane ``m`` when ``m < LANES`` and to lane
``2 LANES - 1 - m`` otherwise. At four lanes, lane ``l`` holds the rows
``4q + l`` for even ``q`` and ``4q + 3 - l`` for odd ``q`` (``q`` = 0 to 7,
the local row). Each lane then holds 124 off-diagonal elements and 8
diagonals.

The lane memory holds 24-bit values sign-extended to 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - words
     - contents
     - address
   * - 0 to 131
     - factor rows of the lane
     - local row ``q`` (global row ``r``) at ``base(q)`` to ``base(q) + r``,
       ``L_rj`` at ``base(q) + j`` and ``L_rr`` at ``base(q) + r``, where
       ``base(q)`` is the sum of ``r' + 1`` over the earlier local rows
   * - 132 to 143
     - unused
     -
   * - 144 to 255
     - two sets of seven vector slices
     - ``144 + 56 set + 8 vector + q``, vector 0 test pixel, 1 entering,
       2 leaving, 3 to 6 targets 0 to 3

Port A reads the ``L`` operands and writes the element results. Port B reads
the ``v`` operands, the ``b`` operands of the forward solve and the pivot
diagonals, and writes the vector loads and the diagonal write-backs. A read
waits while a write to the same word is in flight. The macro has no conflict
handling, so the schedule never lets the two ports meet on one address in a
cycle, and an assertion in the lane checks it.

A line start needs no write pass. The first pixel of a line reads the factor
words as DIAG times the identity in its update sweeps and pivot reads, and
writes the results back, so the factor is reset as it is used. The rebuild
after a downdate clamp works the same way.

Result FIFO and target library
------------------------------

The FIFO holds 256 records. A write and a read meeting in one cycle give the
write priority, and the two-entry output prefetch keeps ``m_axis_tvalid``
steady through the lost read cycle.

The target library word address is ``{half, slot[1:0], beat[2:0]}``, and a
word holds four bands of one beat in the order of the pixel input. Vector
reads by the sequencer have priority over target writes from the register
block, which take free cycles and are acknowledged when done.

Simulation models
-----------------

The sign-off configuration gives each macro a simulation model in
``tb/sram``. The model instantiates the kit's behavioural core and reads
exactly as the kit's model until a run asks for a fault. A fault is a plusarg
``+sram_faultN=INSTANCE:KIND:ADDRESS:BIT:ARGUMENT[:FIRST:LAST]`` with N from 1
to 8, and every model whose instance path contains INSTANCE plants it on its
read ports. The kinds are:

- ``stuck``, the cell reads ARGUMENT (0 or 1),
- ``and`` and ``or``, a wired bridge between BIT and its neighbour ARGUMENT,
  so both read the AND or the OR,
- ``dominant_and`` and ``dominant_or``, a bridge in which only BIT takes the
  AND or the OR, and the neighbour reads as stored.

FIRST and LAST limit a fault to those BIST sessions of the macro, counted from
1 at each rise of its BIST enable, and the fault then acts only while that
enable is high. A bridge between neighbouring bits is invisible under the
solid backgrounds, which write both bits alike, so only the checkerboard
background finds it.

The bench run ``mbist`` plants these faults:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - BIST session
     - faults
     - MBIST runs
   * - 1
     - ring bank 1 cell stuck at 1, lane 3 odd bit in a dominant AND with
       its even neighbour
     - first and second run, with a clear between them
   * - 2
     - target library cell stuck at 0, FIFO bits 16 and 17 wired-OR
     - run started with the enable, cleared with the enable low
   * - 3
     - none
     - run before start fell with the enable low
   * - 4
     - ring bank 4 bits 62 and 63 wired-AND, lane 1 cell stuck at 0
     - run after start fell with the enable low

The lane 3 bridge is reported only if the collar writes each odd bit opposite
to its even neighbour under the checkerboard background. A collar that wrote
and expected 0 in every odd bit would miss it, while a wired-AND on both bits
would still fail on the even bit.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - clock
     - period
     - source
   * - ``clk``
     - 7.518 ns (133 MHz), 40 ns in shift
     - core
   * - ``hclk``
     - 20 ns (50 MHz), 40 ns in shift
     - fabric
   * - ``tck``
     - 50 ns (20 MHz)
     - tester or board

The three clocks are asynchronous. Each may run at any frequency up to the
one in the table, with no relation to the others, and figures given in
``hclk`` cycles hold at the rated frequencies. Uncertainty is 0.23 ns for
setup and 0.05 ns for hold on all three clocks. Timing is signed off at slow
(1.08 V, 125 C) and fast, with 5% OCV.

The crossings are few and narrow:

- configuration and target-library writes from ``hclk`` to ``clk``, as held
  data behind a synchronized toggle request and acknowledge,
- from ``hclk`` to ``clk``, the requests with the fabric's reset flag, and
  from ``clk`` to ``hclk``, the acknowledges with the core reset flag,
  CLAMP, PROTO, ACTIVE_LIB and CORE_READY, each direction as one group,
- the MBIST enable, start and clear from ``tck`` to ``clk`` as one group,
  and done back through an ``ace_sync``, with the fail bits as held data.

Every group of bits that one event can change together crosses through an
``ace_sync_bus``. It is a two-flop synchronizer followed by a filter that
passes the group only after two successive receiving edges have sampled it
alike, so the receiving logic never sees a mix of old and new bits. This
costs one receiving cycle more latency, or two when the bits resolve on
neighbouring edges. A state of the group that lasts less than two
receiving cycles may be skipped, so every bit whose change must be seen is
held until it is answered: each request and acknowledge stays until the
other side answers, and the sticky bits stay until they are cleared. For
MBIST_CTRL this requires at least two ``clk`` cycles between TAP updates,
which holds at the rated clocks because an update takes at least four
``tck`` cycles of 50 ns. The filter also needs the bits of one change to
resolve on one receiving edge or on two neighbouring ones. The constraints
therefore hold every path that a clock edge launches into the first stages
of a group synchronizer to 1.5 ns, setup included, in every mode in which
its clocks are asynchronous.
With the skew limit of 0.6 ns in the sending and in the receiving tree, the
bits of one change reach their flops within 2.7 ns of each other, well
inside the shortest receiving period of 7.518 ns. The project's group check
measures that spread on the layout, against each flop's own clock arrival,
in every mode at slow and fast. The two reset synchronizers sample
``rst_n`` apart and take the same bound from the pin, so their resets
assert and release at most one ``clk`` edge apart.

A reset also changes group bits, through the reset pins of the flops that
hold them: ``hresetn`` clears the requests and the fabric's reset flag, the
core reset clears the acknowledges, the core reset flag and the status bits,
and ``trst_n`` clears the MBIST enable, start and clear. Static timing traces
no path beyond a reset pin, so the constraints hold each of these resets'
paths to those reset pins to 4.0 ns, recovery time included, from the
reset's start: the core reset's from the clock edge of its synchronizer, in
every mode in which the synchronizer is used, and ``hresetn``'s and
``trst_n``'s from the end of their pin budgets. A bound from a pin counts
the pin's budget, which would take these two past the crossing bound of
7.5 ns that sign-off allows, so they stand in the flow's constraints, which
placement and repair read. Behind the reset pins the change takes the flop's
clear-to-output arc and the wire that the group bound holds, so the bits of
one reset change reach their first stages within 4.0 + 1.5 ns of each
other, 6.1 ns with the skew limit of the receiving tree, which leaves 1.1
ns of the shortest receiving period for the clear-to-output delays. The
group check traces the arcs through reset pins on the layout, in every mode
at slow and fast, and fails where a reset reaches one of these pins later
than the bound, or where the bits of its change resolve further apart than
one receiving period less the clock uncertainty.

The bound also limits the latency of a transfer. Over the round trip of a
request and its acknowledge the two trees' insertion delays cancel, so the
bound, the skew of both trees and the capture windows leave at most 4.4 ns
of crossing delay, 2.2 ns each way. The wait of 8 ``hclk`` cycles for a
target word after a register write holds up to 4.9 ns each way (``make
directed-figures``). The line-start margin of 5 ``hclk`` cycles counts one
way, from the ``hclk`` register to the ``clk`` register's clock edge, and
holds up to 2.2 ns there with the request and the acknowledge each
resolving one edge late (no line took the old threshold at a gap over
4.996 cycles, ``make directed-line-margin``). In release 1.4.1 that delay was
at most 0.88 ns at slow, since the ``clk`` tree's insertion exceeds the
``hclk`` tree's. On release 1.4.2's layout the group check finds every bit
of ``u_regs.u_sync_to_clk``, setup included, ahead of the ``clk`` edge at
its first stage at slow, where release 1.4.1's latest bit was 0.004 ns
after it.

A held-data crossing keeps only the crossing bound of 7.5 ns, because
its data is loaded before the request toggles and held until the acknowledge
returns, while the request reaches the other side through the synchronizer
and its filter. The held registers are the configuration snapshot and the
target write register in the register block, and the fail bits of the MBIST
controller, which the TAP loads only on the rising edge of the synchronized
done.

Resets
------

Each clock has its own active-low reset.

- ``rst_n`` is sampled by an ``ace_reset_sync`` on ``clk``, two flops
  without a reset of their own, for assertion as well as release. The core
  clock domain (the core logic and the MBIST controller) enters reset at the
  second rising edge of ``clk`` after ``rst_n`` falls and leaves it at the
  second rising edge after ``rst_n`` rises. ``rst_n`` must therefore stay
  low for at least four rising edges of a running ``clk``, so that both
  synchronizers (``u_clk_reset`` and ``u_core_reset``) sample it low and the
  core reset has cleared the stream port registers before it rises again.
  Each synchronizer samples the pin on its own, so a shorter pulse can reach
  one and not the other.
- ``hresetn`` is asserted asynchronously and acts directly on the register
  block. AHB-Lite releases it synchronously to ``hclk``, so a synchronizer
  would only delay the first access, which AHB-Lite cannot refuse.
- ``trst_n`` is asserted asynchronously and resets the TAP directly.
  ``tms`` is high at release by the convention of IEEE 1149.1, so the TAP
  stays in Test-Logic-Reset.

In test mode the reset pins act directly, through a bypass in each reset
synchronizer.

No port accepts a transfer while the logic behind it is in reset. At the
stream ports ``s_axis_tready`` and ``m_axis_tvalid`` are their port
registers ANDed with ``rst_n | test_mode``. They fall as soon as ``rst_n``
falls, two edges before the logic behind them is reset, and this is the only
change of the stream outputs that is not at a ``clk`` edge. At the edges in
between, the ring may still take a beat on its own port register, which the
source does not see taken, and the FIFO may still drop a record that the
sink does not see. Both are lost in the reset, as is a beat taken before
``rst_n`` fell. ``m_axis_tdata``, with ``m_axis_tlast`` as its bit 31, has no
asynchronous reset and changes only at ``clk`` edges. It is cleared at the
edge after the core reset begins and at the first edge of an MBIST hold. At
that edge the two handshake registers are cleared as well, so on entry into
MBIST the handshake outputs fall one edge before the core reset.

A reset of one domain alone does the following.

``rst_n`` alone
   The whole ``clk`` domain is reset: ring, lanes, rotation and score units,
   FIFO, sequencer, target library control, MBIST controller and the core
   side of the register block. Records in the FIFO are lost.
   ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the fall of ``rst_n``,
   and a target write from AHB-Lite gets ERROR once the core reset has
   crossed to the register block. An odd target word waiting on the
   handshake gets ERROR, unless the core has written its pair and the
   acknowledge passes the crossing ahead of the core reset. Both cross in
   one group, so the register block sees them in the order the core set
   them. An acknowledge that the core gives after ``rst_n`` falls lasts at
   most two ``clk`` cycles (15 ns) before the core reset, less than the
   ``hclk`` cycle (20 ns) between the two samples that the filter compares.
   At the rated clocks a word whose pair the core has not written when
   ``rst_n`` falls therefore always gets ERROR, and its pair may or may not
   have been written. Entry into MBIST gives the same. The registers keep
   their values. After release the core fetches the whole configuration and
   the library select over the handshake before ``s_axis_tready`` rises.
   The core's half returns to 0, so the first line takes the half that
   CTRL.LIB selects, and a swap that was pending is carried out at that
   line start. The first record is a reset record with
   ``m_axis_tlast``, so the packetizer closes any line it had open. Input
   beats are discarded until a beat with ``s_axis_tuser``, which is always
   beat 0, so a reset in the middle of a pixel or a line cannot misalign the
   beats or merge two lines.

``hresetn`` alone
   The register block returns to its defaults, and its side of each
   handshake returns to idle. The core goes on with the configuration it
   holds. The defaults then cross as a new configuration, so ENABLE drops to
   0 when it arrives and the other fields apply at the next line start. A
   transfer from the core to the register block that was in flight is
   abandoned by the core when it sees the synchronized ``hresetn`` flag.
   CTRL.LIB returns to 0 while the core may still hold LIB 1 for its next
   line. If a line start latches half 1 before the default configuration
   arrives, that line runs on half 1, ACTIVE_LIB reads 1 with PENDING set,
   and the next line start returns to half 0. A target write waits until
   the default configuration has reached the core and two ``hclk`` cycles
   after, so PENDING is judged on the half that the next line takes and no
   write reaches the half a line reads. The fabric's reset flag and the
   requests fall together and cross in one group, so ``hresetn`` alone never
   makes the core take the last snapshot or target pair again. CLAMP and
   PROTO are sticky bits of the core, so they read its value again, and a
   clear that had not yet crossed is lost.

``trst_n`` alone
   The TAP goes to Test-Logic-Reset with IDCODE selected, and the MBIST
   enable is cleared. A running MBIST is aborted, and the core then
   re-initializes as after ``rst_n``.

The MBIST controller and the collars in the SRAM wrappers are reset by the
synchronized ``rst_n`` alone. The other units on ``clk`` are reset by a second
synchronizer whose input is ``rst_n`` forced low while MBIST holds the core, so
leaving MBIST is a core reset.

Register accesses are served while the core is in reset. A target write gets
ERROR from the cycle in which the register block sees the core reset, a few
``hclk`` cycles after ``rst_n`` falls, until it sees the core up again, a few
``hclk`` cycles after the core reset is released. After ``hresetn`` a target
write waits with ``hreadyout`` low until the register block sees the core
side again and is then decided. Every target write also waits while the core
is up and a configuration transfer is due or in flight, and for two ``hclk``
cycles after its acknowledge, which covers the return of ACTIVE_LIB through
the same synchronizer. STATUS.CORE_READY therefore reads 1 before the first
target write after a core reset gets OKAY.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 44

   * - mode
     - test_mode
     - scan_en
     - clocks (clk, tck, hclk)
     - note
   * - func
     - 0
     - 0
     - 7.518, 50, 20 ns
     -
   * - shift
     - 1
     - timed
     - 40, 50, 40 ns
     - all ports belong to the tester with 20 ns, ``clk`` and ``hclk`` in
       phase
   * - capture
     - 1
     - 0
     - 7.518, 50, 20 ns
     - at-speed capture with the functional port budgets
   * - bist
     - 0
     - 0
     - 7.518, 50, 20 ns
     - case analysis holds the MBIST enable at 1, unit clock gates open

In MBIST the core takes no pixel and sends no record, the unit clock gates are
held open because their enables include the MBIST enable, and the SRAMs get
their BIST inputs. A start runs March C- over all 11 SRAMs at once. A two-port
lane SRAM is written and read on port A and then read on port B. The BIST
enable changes only while ``MEN`` is low on all ports, because a change
while the gated clock is low and the BIST clock high would give a false edge.
Stopping MBIST, whether by clearing the enable or by a TAP reset,
re-initializes the core as ``rst_n`` does. The controller takes the enable,
start and clear through one group crossing ahead of its clock gate, so it
sees each TAP update whole. The gate stays open for one cycle after they
fall, so that the controller takes the fall in.

Scan is inserted by the flow. Each rising-edge flop on ``clk`` and ``hclk``
becomes a scan flop, and they are stitched by location into eight chains of
similar length, seven on ``clk`` and one on ``hclk``. The plan counted about
5,000 flops, and the first placement has 7,612 in its chains. The
first stage of a synchronizer stays directly before its second stage, so no
chain ends on it. The TAP flops on ``tck`` are not scanned, and the RTL has no
falling-edge flop on ``clk`` or ``hclk``, because the chains have no lockup
latches. Each scan output is its last flop ANDed with ``scan_en``, so it is
constant outside shift. The clock gates on ``clk`` and ``hclk`` take
``scan_en`` as their test enable. The TAP's gates on ``tck`` keep a tie,
since no TAP flop is scanned.

Shift mode times ``scan_en`` as an input with the tester's 20 ns at both
corners, to every scan flop, clock gate test enable and scan output gate,
so the switch between shift and capture is checked at each of them. The
other modes hold it at 0. The path from ``scan_en`` to ``scan_out`` gets two
cycles, because the tester strobes ``scan_out`` only in a cycle that began
with ``scan_en`` already at its new value. The own scan shift check asserts
that rule at every strobe and holds ``scan_out`` at 0 while ``scan_en`` is
low. The flow times ``scan_en`` with five ``clk`` cycles less its input
delay (17.6 ns) and two ``hclk`` cycles, so that its buffer tree is built
for the shift budget.

``rst_n`` is timed as an asynchronous input in the functional and BIST
modes, with the group bound of 1.5 ns into both reset synchronizers' first
stages and 7.5 ns elsewhere, held at 1 by case analysis in capture, and
timed with the 20 ns budget in shift.

Schedule
========

Per pixel
---------

The sequencer takes a complete pixel from the ring, reserves five FIFO
entries, and starts it in the rotation unit, the score unit and the lanes
with the flags for update and downdate and the line configuration. While the
pixel runs, the vectors of the next pixel (test pixel, entering and leaving
spectra from the ring, four targets from the target library) are loaded into
the other slice set of the lanes over the vector bus. When the score unit
reports the result, the sequencer writes the detection records and, at the end
of a line, the line-end record, releases the unused reservations and moves the
ring's tail to the oldest slot still needed.

Each pixel runs three column chains. U is the rank-one update with the
entering spectrum, D the hyperbolic downdate with the leaving spectrum and F
the forward solve of the five vectors. Column ``j`` of a chain needs column
``j`` of the chain before it on all rows, so the chains trail each other by
up to two columns. Each lane runs its sweeps in a fixed order, step ``k``
being ``U_k``, ``F_(k-2)``, ``D_(k-1)`` for ``k`` from -1 to 33, with indices
outside 0 to 31 skipped. A sweep covers the lane's rows ``i > j`` in
increasing order, so the pivot row ``j + 1``, when the lane holds it, comes
first, and it waits until its broadcast has arrived. Lane 0 makes the pivots
of column 0 by a sweep of row 0 with an identity rotation, so the rotation
unit sees no special case. Lane 0 starts the U chain of the next pixel after
the ``F_31`` broadcast of the current one. The sequencer starts the next pixel
in the rotation unit only after the ``D_31`` broadcast, so a downdate clamp
is known before the next pixel is released.

The element operations run on the lane's one multiplier, one product a cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - chain
     - operation
     - products
   * - U
     - ``L' = c1 L + s1 u``, ``u' = c1 u - s1 L``
     - 4
   * - D
     - ``L'' = c2 L' - s2 w``, ``w' = c2 w - s2 L'``
     - 4
   * - F
     - ``b^v' = b^v - L'' y^v`` for ``v`` = 0 to 4
     - 5

The lane keeps the ``L''`` of its last D sweep in an 8-entry register file,
so F reads and writes only the five ``b`` words and keeps both ports busy.
U and D leave spare port slots for vector loads and diagonal write-backs.

Each chain has a separate pivot port into the rotation unit, which the lanes
drive together through an OR, because each chain has at most one pivot in
flight while pivots of different chains come from different lanes at
unrelated times. The five ``b`` values of an F pivot arrive in five
consecutive cycles. The rotation unit keeps one result register for each
chain. The sequencer holds the current broadcast of each chain in one hold
register, which all lanes read, so the rotation unit sends a broadcast of
chain X only when every lane has issued its last product with the previous
broadcast of X. This matters at the early columns, where a sweep is 32 to 40
cycles long.

A ``D_j`` pivot waits in the rotation unit until ``r1`` of column ``j``
exists, 12 cycles after the ``U_j`` pivot, and an ``F_j`` pivot waits until
``G`` of ``D_j`` exists. Two U or D operations start at least 11 cycles apart,
and a waiting U starts first. The first ``b`` of an F pivot must come at least
4 cycles after the previous F broadcast, because the rotation unit still
reads the last score terms from the pivot registers, and an assertion in the
rotation unit checks this. The chains trail each other by two columns at
most, so the rotation unit stores three values of ``r1`` and of ``G``.

The rotation unit takes the update, downdate and solve flags and DIAG of a
pass at its start into a one-entry pending register. A pass is a pixel or one
pass of a rebuild, which has the downdate off and the solve off except in its
last pass. The U chain adopts them with
the ``U_0`` pivot and the D chain with ``D_0``, so the next pixel may start
once ``U_0`` of the current one has arrived.

Port to port, a U or D rotation takes 11 cycles, an identity U takes 2 and an
F solve 10 from its first ``b`` value. The diagonal of ``D_j`` returns 12
cycles after its pivot.

The two multipliers of the rotation unit run 8 products for each U and D
column and 5 for each F column. The score terms (9 a column, in the order
``yy``, ``zy`` of slots 0 to 3, ``zz`` of slots 0 to 3) and the 12 compare
products of a pixel take the free issue slots in order. This uses about 30%
of the multiplier cycles at four lanes.

Column loop
-----------

The column recurrence runs from a lane's first product with a rotation,
through the new pivot element, the rotation unit and the broadcast, to the
first product with the next rotation. It takes 17 cycles against the limit of
18. The operands are prefetched into lane registers (``v`` on port B at least
3 cycles ahead, ``L`` on port A at least 1 cycle ahead), so the SRAM read is
off the loop. The two products of ``v'`` are issued first.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - cycle
     - place
     - step
   * - 1
     - lane
     - first product of ``v'``, operands into the multiplier input register
       (Booth digits registered), rotation from the hold register in the
       sequencer
   * - 2
     - lane
     - second product of ``v'``, first in multiplier stage 1
   * - 3
     - lane
     - first product in stage 2 and the accumulator
   * - 4
     - lane
     - second product accumulated
   * - 5
     - lane
     - shift, round and saturate
   * - 6
     - spine
     - ``v'`` in the lane output register drives the pivot wires, loaded
       into the pivot input register of the rotation unit
   * - 7
     - rot
     - ``v^2`` and ``a^2`` stage 1 (``a = r1`` for D), ``lsc(a)`` and
       ``lsc(v)``
   * - 8
     - rot
     - multiplier stage 2
   * - 9
     - rot
     - ``x = a^2 + sigma v^2``, clamp, shift count
   * - 10
     - rot
     - floor, normalization, ``xt``, seed ROM gives ``Y0`` and ``Q``, ``E``,
       ``a_n`` and ``v_n``
   * - 11 to 12
     - rot
     - ``xt Q`` and ``a_n Y0``, then ``xt Y0`` and ``v_n Y0``
   * - 13
     - rot
     - ``d_t``, ``sq = d_t^2`` on the small squarer, ``3 2^43 - P1``
   * - 14
     - rot
     - ``H`` from a three-input add, ``k``
   * - 15
     - rot
     - ``Pa H`` and ``Pv H``, stage 1
   * - 16
     - rot
     - ``c_m`` and ``s_m`` into the broadcast register
   * - 17
     - spine
     - the broadcast is loaded into the hold register of its chain in the
       sequencer, and cycle 1 of the next column follows

After cycle 16 the rotation unit finishes the diagonal off the loop:
``Pxy H`` in cycles 16 and 17 (and ``Y0 H`` for ``G`` in a D op), and ``r``
in cycle 18.

Cycles 6 and 1 are the two crossings between the middle column and the lane
bands, about 700 um each way, and each has a full cycle with a register at
both ends.

Throughput
----------

A lane-count study (``model/schedule.py``) runs this schedule cycle by
cycle for all lanes and checks each read against the version it must see in program order, and each
cycle against the two ports of a lane memory meeting on one word. With the
lane interlock switched off it reports errors, so the check is seen to fail.
Its run with the rotation unit as built (``python3 model/schedule.py
--rot-f 6``, eight pixels, 11 cycles port to port for U and D, 10 for F from
its first value) gives these figures with no errors:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 24 16

   * - lanes
     - heaviest lane (elements)
     - products
     - cycles a pixel, steady state
     - stalls a pixel (broadcast, operand)
     - lane words used
   * - 4
     - 124
     - 1,612
     - 1,731
     - 76, 38
     - 244
   * - 5
     - 118
     - 1,534
     - 1,611
     - 58, 30
     - 237
   * - 6
     - 105
     - 1,365
     - 1,446
     - 56, 29
     - 223

In the same model at four lanes, F latencies of 4, 6, 10 and 16 cycles
after the last value give 1,729, 1,731, 1,735 and 1,777 cycles, and U and D
latencies of 12 and 13 cycles give 1,734 and 1,745. The rate therefore has
margin against a slower rotation unit as well.

The testbench prints ``FIGURE cycles_per_pixel`` from the sustained workload
(input always valid, output always ready, ``N`` = 64, ``G`` = 8, four
targets). It is measured over full-window pixels in steady state, because
warm-up pixels do less work and would hide a miss. The limit is 2,048.
The sign-off bench check of the RTL gives 1,776 cycles, over pixels 76 to 99
of the 100-pixel workload line. That is the schedule model's figure under
Record timing, 45 cycles above this lane study, which leaves out part of
the pipeline, and 272 cycles (13%) below the limit. The half-rate pace rests on this
figure, so the workload run fails when it moves more than 1% from 1,776.

Record timing
-------------

The schedule model (``python3 model/pipeline.py``) runs every stage from the
input port to the output port cycle by cycle, with the control of each unit
as built and no arithmetic. It leaves out clamps with their rebuilds, line
aborts and resets. Its stages are these, for four lanes.

- **Ring input.** A beat taken in cycle ``h`` waits in a two-entry buffer
  and is written into its bank in cycle ``h+1``, unless a vector read of the
  same bank takes that cycle. The pixel's descriptor is valid two cycles
  after its last beat is written, so at an idle block the sequencer takes
  the pixel 3 cycles after the handshake of its last beat.
- **Accept.** The sequencer takes a pixel when it is idle and no lane holds
  two pixels. A line's first pixel also waits until the ``D_31`` broadcast
  of the pixel ahead has been seen, because that pixel can still call for a
  rebuild of the old line. When the pixel ahead was itself the first pixel
  of its line, the new line also waits until the lanes are idle, because
  a line's first pixel reads DIAG from the sequencer while it is in the
  lanes and the new line may bring another DIAG.
- **Prepare.** One cycle works out the window slots and the update and
  downdate flags.
- **Loads.** The 56 beats (seven vectors of eight beats) are requested one a
  cycle while every lane has room for its words of the beat. At four lanes a
  lane takes one word of each beat and holds one. A beat reaches the lanes
  5 cycles after its request, and the lane writes it on port B one cycle
  later at the earliest, after solve reads, operand fetches and diagonal
  write-backs. The sequencer sees the room again 2 cycles after the write.
  With idle lanes a beat takes 8 cycles and the requests span 441 cycles.
  Behind a running pixel they take about 785.
- **Go.** After the last word is written the pixel starts (``pixel_go``)
  once the ``D_31`` broadcast of the pixel ahead has been seen and the FIFO
  has room for five records. At an idle block that is 451 cycles after the
  accept.
- **Lanes.** ``pixel_go`` queues the pixel in each lane a cycle later. The
  fetch walker and the issue walker take it when they have finished the
  pixel ahead. Each walker steps through 105 positions a pixel (steps 0 to
  34, each with its U, F and D sweep), and a position that holds no sweep of
  the lane costs one cycle. The fetch walker, which reads operands ahead,
  also steps over the F sweeps. It reads ``v`` on port B at least 3 cycles
  before the issue, ``L`` on port A at least 1 cycle before, and a pivot's
  diagonal on port B at least 3 cycles before, after ``v``. A read waits
  while a write to its word is in multiplier stages 1 to 4 or in the
  diagonal write-back register. An element issues when its broadcast is in
  the hold register (the cycle after the broadcast), its operands are ready
  and the multiplier is free (4 products for U and D, 5 for F). An F
  element also waits while a D product of its row is in stages 1 to 3.
  Lane 0 issues the pseudo U of a pixel 2 cycles after the ``F_31``
  broadcast of the pixel ahead, once the hold register has taken it. A pivot
  leaves the lane in stage 4, 5 cycles after its product. A lane releases a
  chain's broadcast when it issues the last product of the sweep that uses
  it, and the rotation unit may send that chain's next broadcast 2 cycles
  later. A lane reports its pixel done 10 cycles after its issue walker
  finishes.
- **Rotation unit.** One U or D op enters the R pipeline at a time, at
  least 11 cycles after the one before, while the result register is free
  and while no F broadcast still has score terms to issue. A waiting U goes
  first, then a waiting D whose ``r1`` exists, then a new U, then a new D.
  A pivot that arrives starts in its own cycle only if no F, term or compare
  product took a multiplier in that cycle. The broadcast of a U or D op
  comes 11 cycles after its start at the earliest, and is held while a lane
  still uses the chain's previous broadcast. An identity U (a pixel without
  update) skips the R pipeline and is broadcast the cycle after its start. A
  D op starts 12 cycles after its U op at the earliest, because ``r1`` is
  written in R stage 10, or 1 cycle after an identity U. The diagonal of a D
  op returns 12 cycles after its start. The R pipeline takes both
  multipliers when it starts a waiting op and in its stages 3, 4 and 7, and
  in stage 8 one for a U op and both for a D op. Each ``b`` value of an F
  pivot issues in order on a free multiplier from the cycle after it
  arrives, once ``G`` of the same column exists, and its ``y`` returns 3
  cycles later. The F broadcast follows when all five ``y`` are back and
  five score terms have issued, 6 cycles after the last value at the
  earliest and 8 in steady state.
- **Score compare.** The last four score terms of a pixel issue first after
  its ``F_31`` broadcast, the last one 5 cycles after it. The compare then
  takes 55 cycles to the result: 1 to sum the terms, 13 for each of the four
  slots and 2 to decide, plus one cycle for each compare product that finds
  both multipliers taken by the R pipeline. With a pixel behind it, that
  pixel's ``D_0`` op takes them twice, and the result comes 62 cycles after
  the ``F_31`` broadcast. Without one it comes after 60.
- **Record write.** The record of writer step ``k`` is written into the
  FIFO in cycle ``R + 2 + k``, where ``R`` is the cycle of the result, steps
  0 to 3 are the detections in slot order and step 4 is the line end. A step
  without a record takes its cycle as well.
- **FIFO.** A write takes the memory first. A read issues in a cycle with
  no write while fewer than two records are in the read path, and its record
  is at the port 3 cycles later. With the sink ready and the FIFO empty, the
  record of step ``k`` therefore leaves at ``R`` plus an offset that depends
  only on which steps write a record. Slot 0 alone leaves at ``R + 6``, four
  detections at 9, 10, 13 and 14, and a line end alone at 10.

The model gives these figures, with the sink always ready. Its run
``python3 model/pipeline.py --timing tests/cases/timing.hex --records
tests/cases/records.hex`` writes them, and the offsets of all 32 patterns
of written steps, for the testbench. It prints the figures for ``N`` = 64,
``G`` = 8 and for ``N`` = 6, ``G`` = 1, which are the same, and writes the
first.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - figure
     - cycles
     - condition
   * - result of a line's first pixel at an idle block, after the
       handshake of its last beat
     - 2,279
     - pixel 1's last beat at most 452 cycles after pixel 0's
   * - the same without a pixel behind it
     - 2,277
     - no pixel taken before that result
   * - result interval of two full-window pixels in a line
     - 1,776
     - each pixel's last beat at least 66 cycles before the result two
       pixels ahead of it, and the same for the next pixel
   * - the same where the later pixel ends its line
     - 1,774
     - as above
   * - result of a line's first pixel after the result of the last pixel of
       the line ahead, line ahead of two or more pixels
     - 2,207
     - pixel 0's last beat at least 72 cycles before that result, and pixel
       1's at most 380 cycles after it
   * - the same for a line of one pixel
     - 2,205
     - pixel 0 as above
   * - the same two figures where the line ahead has one pixel
     - 2,215 and 2,213
     - as above

The last row follows from the Accept stage, where a line behind a line of one
pixel also waits for idle lanes. The model gives these two figures when a line
of one pixel is put ahead, but its run does not write them, and ``timing.hex``
does not hold them. The figures hold the stages above and nothing else. Where
a condition fails, the pixel waits for its input and the figure is a lower
bound. The testbench takes each pixel's result cycle from its first record and
the offsets, and checks every record's offset and every figure whose condition
holds exactly, in every run and line with the sink ready and no line clamp.

The earlier schedule model of the lanes (``model/schedule.py``, kept for the
lane-count study under Throughput) times a pixel by its ``F_31`` broadcast
and left out the accept, the loads before ``pixel_go``, the walkers'
empty positions, the 3-cycle lead of a pivot's diagonal, the hold
register's cycle before the pseudo U, the rotation unit's wait for score
terms and its 11-cycle spacing (it used 10), the score compare, the record
write and the FIFO. It gave 1,731, 2,001 and 2,005 cycles where the RTL
gives 1,776, 2,203 and 2,284 to 2,287 at the records, and the testbench
allowed 64, 256 and 384 cycles above it. The stages that Per pixel and
Column loop did not give (the accept rules, the load credits, the walkers'
positions, the rotation unit's start rules and the compare) are written
above as the design's schedule. The rules that those sections do give,
which the model uses, hold in the RTL as written, and the schedule model
gives the RTL's figures exactly. With ``last_go_fresh`` stuck at 1, every line start
waits for idle lanes and the model gives 2,215 instead of 2,207 (``python3
model/pipeline.py --no-fresh-wait``).

Floorplan
=========

The outline follows from the areas. The core is 3:2, long side east to
west, at 53% utilization of the synthesized standard cells and the macros,
with a 30 um margin on each side for the core ring. The plan estimated 0.62
mm2 of standard cells, which gives a core of 2.97 mm2, or 2,110 x 1,407 um.
Synthesis of the frozen RTL gives about 0.89 mm2, so the core is 2,286.72 x
1,523.34 um and the die 2,347.13 x 1,584.83 um. The outline is frozen with
the RTL, and the flow now takes it as given rather than from the
utilization. The columns below keep their widths from the west and east
edges, so the middle column takes the difference.

The chip feeds each supply rail through five taps on the die's horizontal
centerline (y = 792.415 um), at x = (2i-1) W/10 for i = 1 to 5. The VDD tap
lies 8 um west and the VSS tap 8 um east of each of these points.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30

   * - tap
     - VDD (x, y) um
     - VSS (x, y) um
   * - 1
     - 226.713, 792.415
     - 242.713, 792.415
   * - 2
     - 696.139, 792.415
     - 712.139, 792.415
   * - 3
     - 1,165.565, 792.415
     - 1,181.565, 792.415
   * - 4
     - 1,634.991, 792.415
     - 1,650.991, 792.415
   * - 5
     - 2,104.417, 792.415
     - 2,120.417, 792.415

The floorplan follows the data flow from west to east. Pixels enter on the
west edge into the ring, the vector bus carries spectra east through the
corridor and the middle column to the lanes, the rotation unit in the middle
column exchanges pivots and rotations with the lanes, and records leave on
the east edge.

In the table ``W`` is the core width.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - column
     - x in the core (um)
     - contents
   * - west gap
     - 0 to 40
     - wires only, for the nets that run between the channels on that side
   * - west
     - 40 to 825
     - ring banks 0 to 4 stacked from the north edge, then the target
       library, pins facing south, a register channel of 80 um under each
       with the bank's read register, collar and link of the read-data
       chain, the pixel interface and the ring write control in the
       south-west corner beside the ``s_axis`` pins
   * - corridor
     - 825 to 925
     - ring write bus, read data chained from bank to bank through the
       channels, bank select and the vector bus register at mid-height, MBIST
       wiring
   * - middle
     - 925 to ``W - 703``
     - FIFO at the north edge with pins facing south, rotation unit,
       sequencer and score unit at mid-height, register block, TAP and MBIST
       controller above the south-edge pins, the vertical trunks of the
       vector bus and the rotation broadcast along its east side
   * - east
     - ``W - 703`` to ``W``
     - lanes 0 to 3 stacked from the north edge, each SRAM flush with the
       east edge and its lane logic in the band under its pins, the
       ``m_axis`` pins and output registers in the band of lane 1

Macros are placed in R0 or MX only, because their supply pins run upright on
Metal4 and need Metal5 straps across them. All macros are placed in R0 with
their pins facing south. Each lane SRAM sits at the top of its band, a quarter
of the core height, and standard-cell rows keep 6 um beside and 3.78 um
above and below each macro free. Signals cross a macro only on
Metal5, which runs east to west, so each vertical route needs a gap between
macros. The vector bus and the rotation broadcast therefore run down the east
side of the middle column and turn east into each lane band, and neither
crosses a macro. The rotation unit sits level with the boundary between
lanes 1 and 2, about 700 um from each lane datapath.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - pins
   * - west
     - ``s_axis_*``, from 8% of the core height upward
     - 68
   * - east
     - ``m_axis_*``, in the band of lane 1 near mid-height
     - 35
   * - south
     - TAP, scan and ``test_mode`` west of the middle, ``clk`` and ``rst_n``
       at the middle, AHB-Lite east of it
     - 113

Signals route on Metal1 to Metal5, and TopMetal2 belongs to the chip.

Clock tree and gating
=====================

``clk`` enters at the middle of the south edge under the middle column. Its
trunk runs straight up through logic to the core centre and then splits to
four quadrants. The unit clock gates (ring read side, each lane, rotation
unit, score unit, FIFO, target library, MBIST controller and sequencer) sit at
the first level below the trunk, and synthesis adds register-bank gates from
the enables inside the units. Only the AXI input handshake, the synchronizers
and the pixel arrival logic are ungated. The test enable of each gate on
``clk`` and ``hclk`` is ``scan_en``.

Insertion delay must stay at or below 3.0 ns to each flop and SRAM clock pin
(``A_CLK``, ``B_CLK`` and the BIST clock pins), with skew at most 0.6 ns,
because the chip balances the corrector, this block and the packetizer to
that figure. The farthest sinks are about 2.5 mm of path from the pin, which
we estimate at 2.4 to 2.9 ns at slow. The tree builder routes the upper
half of the tree's levels with a non-default rule. SRAM clocks may be set
slightly early within the skew limit, which helps both their read paths and
the hold at their inputs.

The tree is built after placement with clusters of at most 8 sinks, since
the kit's Liberty limits every net to a fanout of 8, a slew aim of 0.2 ns at
the registers, and a skew bound of 0.25 ns, without which the tree builder
would spend skew on timing. The register channels under the ring banks are
fenced regions during placement. The fences are lifted before the tree,
because the legalizer keeps every cell outside a region's group out of it and
would push the tree's buffers hundreds of microns away from the channel's
registers. On release 1.0's routed layout the project's clock check
measures 2.115 to 2.679 ns at slow with derates over every flop and SRAM
clock pin of ``clk``, a skew of 0.564 ns (0.325 ns without the derates).

Release 1.1 bounds the tree's skew at 0.20 ns. Behind the register-group
gates the SRAM clock pins came out earliest by up to 0.15 ns (run 16), so
after the tree and ahead of the repair each SRAM's clock pins get one
buffer (``sg13g2_buf_2``) of their own, which the repairs keep. On run 17's
layout the clock check measures up to 2.737 ns with a skew of 0.561 ns at
slow with derates.

Release 1.3 rebuilds the tree for margin. On release 1.2's routed layout
the skew with derates at slow was 0.587 ns (run 30). With the 5% derates it
is ``0.1 Lmax + 0.95 S``, where ``Lmax`` is the latest arrival and ``S`` the
spread over both edges, both without derates: 0.224 ns of derate on an
``Lmax`` of 2.42 ns and 0.363 ns of spread, 0.075 ns of which came from the
falling edge reaching sinks earlier or later than the rising one. The tree
of release 1.3 is laid out as follows.

- Root and trunk. The ``clk`` pin stays at the middle of the south edge. The
  port drives one ``sg13g2_buf_8``, and the tree builder runs the trunk up
  through the middle column to the core centre and out to the units in its
  upper levels. A clock port left with more than eight loads after the tree
  gets one ``sg13g2_buf_8`` for every eight of them (``tck``, whose 17 gates
  the builder hangs on the port under the tight skew bound).
- Depth. No buffer spacing is forced, and the slew aim at the registers is
  0.16 ns at slow, about 0.11 ns at typical against the limit of 0.15 ns
  there. The tree is 9 to 12 cells deep, against 24 to 33 when the builder
  spaced its buffers 151 um apart and aimed at 84 ps (run 31).
- Cells. The tree uses ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only. At
  their rated loads they pass both edges within 1 ps of each other at slow,
  while ``sg13g2_buf_4`` passes a rising edge 0.044 ns later than a falling
  one (run 33). Since the skew is taken over both edges, each small buffer
  on a path widens it.
- Sink clustering. A leaf drives at most eight sinks, the kit's fanout
  limit, within the slew aim.
- Gates. The unit gates and the register-group gates stay where placement
  puts them, beside the registers they drive, and each drives one buffer of
  the tree next to it (at most 9 fF of wire on a gate's output). They are
  not copied: the builder copied none in run 16, and a copy would need a
  proof of its own. The kit has one size of clock gate, which passes a
  rising edge about 0.04 ns later than a falling one.
- Balance. The builder bounds its own skew at 0.08 ns on placement
  estimates, which came out 0.23 ns kinder than the routed tree. The router's
  tree repair evens the tree out again on the global routes, whose estimate
  came within 0.04 ns of the routed tree (run 31), and the limits and hold
  are repaired after it.
- SRAM clock pins. Each SRAM keeps its ``sg13g2_buf_2`` ahead of its clock
  pins from release 1.1. On release 1.3's layout the SRAM pins lie between
  1.842 and 2.173 ns at slow with derates, inside the flops' range of 1.688
  to 2.173 ns (run 36), so the latest SRAM pin meets the latest flop. Hold into the SRAMs keeps 0.06 ns more margin in the repair:
  measured again on the new tree (run 34), the routed hold at fast into the
  SRAMs is 0.05 ns below the repair's estimate on the global routes.
- Non-default rule. The tree builder's rule (the layer's width and twice its
  spacing on Metal1 to Metal5) goes on the upper half of the tree's levels,
  89 nets. The leaf nets take the default rule, and clock nets route on
  Metal2 to Metal5 like signals, since TopMetal1 carries the grid and
  TopMetal2 belongs to the chip. Wider wires were not tried, since the
  global routes' estimate already matched the routed tree to 0.04 ns.
- Insertion. The plan expected 2.0 to 2.2 ns at slow with derates, and the
  layout gives 1.688 to 2.173 ns. The derates then take about 0.21 ns,
  0.03 ns less than in release 1.2.

The target was 0.45 ns with derates at slow. Release 1.3 reaches 0.485 ns
(run 34), 0.102 ns under release 1.2.1's 0.587 ns, after three tree designs
(runs 31 to 33). Each edge alone spreads over about 0.44 ns with derates.
Over both edges the clock gates set the limit: a path through two gates
reaches its sink with the falling edge 0.08 ns ahead of the rising one, one
gate 0.04 ns and none about 0.02 ns behind, and the two-gate paths of the
register groups below the unit gates hold both the latest rising edge and
the earliest falling one. Release 1.4's layout, with the same tree settings
on its own placement, reaches 0.439 ns (runs 41 and 42), so the target is
met there. We did not trace which part of the new placement gave the
difference.

``hclk`` and ``tck`` enter on the south edge beside the register block and
the TAP and drive only those units and the receiving side of their
synchronizers.

At least 90% of the flops must sit behind a clock gate, counted on the final
netlist. SRAM enables drop when a unit is idle.

At full load every unit gate is open on every cycle, so register groups that
load rarely have gates of their own on their own enables, one level below
the unit gates (see Recovery): each row of a lane's register file, the
lane's diagonal word, pivot diagonal, vector head and store read register,
the score unit's accumulator ring, each ring bank's read register, the
ring's two input buffer entries, the sequencer's forward-solve hold
register, each forward-solve slot of the rotation unit and the target
library's write word in the register block. The registers behind these gates
have no enable of their own, so the feedback multiplexers of their enables
are gone. For five of these groups a gate that stays open loads the value
that the register already holds, because its source holds its output while
the enable is off (the SRAM read data, the rotation unit's diagonal, the bus
side's target word), so the bench cannot see a gate stuck open there.

Power grid
==========

The grid has Metal1 follow-pin rails in each standard-cell row. Metal5
straps (3 um, 60.48 um pitch) run east to west across the rows. A denser set
(30.24 um pitch, starting with VDD) runs over each SRAM, whose supply pins run
upright on Metal4, so that each supply pin of a macro gets a strap. The
target library's ``VDDARRAY!`` pin lies 45.5 um above the lower edge of a
64.36 um macro and was missed by the coarser pitch. TopMetal1 straps (5 um)
run north to south over the whole core in VDD and VSS pairs 16 um apart, at a
pitch of a twentieth of the die width. Narrow Metal4 straps (1.2 um, at a
pitch of a fortieth of the die width) join the Metal1 rails to the Metal5
straps, which are parallel to them and would otherwise have no crossing to
carry vias. The core ring is on Metal5 and TopMetal1. TopMetal2 is left to the
chip. The flow checks that each supply net is in one piece.

The chip feeds each rail through five taps on the horizontal centerline of
the die, at ``x = (2i - 1) W / 10`` for ``i`` = 1 to 5 with ``W`` the die
width. The strap pitch puts a VDD strap 8 um west and a VSS strap 8 um east of
each of those points, and these ten points are the sources of the static IR
analysis. The rotation unit lies on the centerline, and the lanes, which draw
most of the current, span the east column across it.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 35.5 and 17.9 fF at
typical) go in before detailed routing, 1.5 nF in all, about four times the
0.37 nF that the standard cells switch in a cycle at full load. They are
placed by a drop map with the rails fed at every strap, which follows the
cells' own current, so most go to the lanes, the rotation and score units and
the ring's read registers. The router then keeps its wires clear of their
Metal1, and the remaining sites take plain fill.

Spare cells
===========

From release 1.2 the base layers carry clusters of spare cells, so that a
logic fix found after the base masks are made can be built in the metal and
via layers alone. The flow places the clusters ahead of global placement
(``flow/spares.tcl``), fixed and marked dont_touch, and every spare instance
is named ``spare_cNN_ROLE`` after its cluster ``NN``. The spares switch
nothing and are counted apart from the design's cells.

Mix
---

A late fix most often adds a term to an enable or a compare, inverts a
select, adds a register to a path or a bit to a counter, or holds a
response until a flag is set. Every cluster holds the same mix, enough for
one such fix of one or two control bits, so that any part of the die can
take any of them. A register across a datapath word (24 bits in a lane)
needs more flops than a lane band holds and takes new base masks.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - role
     - cell
     - count
     - use
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - 2
     - inverting a select or an enable, or a pair that drives a net again
   * - ``buf0``, ``buf1``
     - ``sg13g2_buf_2``
     - 2
     - driving a new load far from its source, or delay for hold
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a term added to an enable or a compare, in either polarity
   * - ``and0``, ``or0``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - a term added without a change of polarity
   * - ``aoi0``, ``oai0``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a qualified term, such as an enable and a flag, in one gate
   * - ``mux0``
     - ``sg13g2_mux2_1``
     - 1
     - holding a register or a response, or a bypass
   * - ``xor0``
     - ``sg13g2_xor2_1``
     - 1
     - a compare bit or a counter bit
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a register on a path, a counter bit or a sticky flag, with the
       asynchronous reset and scan pins of the design's registers
   * - ``gate0``
     - ``sg13g2_slgcp_1``
     - 1
     - a clock gate for added registers with an enable of their own
   * - ``tielo0`` to ``tielo4``, ``tiehi0``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6
     - the cluster's ties

Every cluster keeps a clock gate. More than 90% of the design's flops sit
behind gates, most of them one level below the unit gates and close to
their registers, so a fix that adds a register group with its own enable
needs a gate near that group in any unit. A gate taken from a distant
cluster would hang a long net under the tree's leaves and spend the skew
margin.

Placement
---------

Every placed standard cell of the design's logic must lie within 150 um, in
a straight line, of the centre of a cluster that holds the whole mix. The
clusters go where the floorplan puts logic: the register channel under each
ring bank and under the target library (the ring's read side), the pixel
interface and ring write control under the ring column, the corridor and
middle column (sequencer, rotation and score units, register block, TAP and
MBIST controller on the south edge), and the four lane bands. Each of these
regions is cut into a grid of equal cells, as few as keep every point of a
cell within 140 um of its centre, and a cluster goes at each centre. The
distance is taken to the cluster's centre, which is never nearer than its
nearest cell. A cluster's cells lie within 22 um of its centre, so a cell at
the bar can be up to about 172 um from a given spare of the cluster. Seven
clusters move further than the 10 um left by the grid, so the spare check
measures the bar on the placed layout.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - region
     - grid
     - clusters
   * - register channels, 785 x 80 um each, six
     - 3 x 1
     - 18
   * - pixel interface and ring write control, 824 x 374 um
     - 4 x 2
     - 8
   * - corridor and middle column, 759 x 1,523 um
     - 4 x 8
     - 32
   * - lane 0 and lane 3 bands, 703 x 241 and 703 x 242 um
     - 5 x 1
     - 10
   * - lane 1 and lane 2 bands, 703 x 245 um
     - 3 x 2
     - 12

Clusters keep clear of the routing the floorplan needs. A centre whose
cluster would overlap a keep-off moves to the nearest point clear of it.
The keep-offs are each macro with its row cut, a band of 20 um under each
SRAM's pin edge for pin access, the wire-only gap west of the ring column,
and a strip 30 um wide on each side of the clock trunk from the ``clk`` pin
to the core centre. Four middle-column clusters move 19 um west off the
trunk, and three move off the FIFO by 24 to 54 um. Each cluster fills two
rows of about 44 um, with its widest cells shared out first.

Tie-off
-------

Every spare input is tied through the cluster's own tie cells, at most 8
pins on a tie, which is the library's fanout limit. The flops' ``RESET_B``
pins sit on the tie-high, so the reset is inactive, and every other input,
the clock pins of the flops and of the clock gate included, sits on a
tie-low. Outputs are left open, so the spares switch nothing and load no
net of the design. The spare flops are on no scan chain and the spare gate
and flops on no clock net.

The 80 clusters hold 1,840 cells and 26,563 um2, 0.76% of the core
area, and leak 0.33 uW at the typical corner. Utilization of the frozen
outline and the power of release 1.2 are given with the spares included.

Metal-only changes
------------------

An ECO that uses the spares changes only the routing layers ``Metal1`` to
``Metal5`` and the vias ``Via1`` to ``Via4`` between them. The base layers
up to the contacts, the placement, the pins, the outline and the power grid
stay as they are. A
used spare's input is taken off its tie net and joined to its new net, and
its output is joined to the net it now drives. A tie cell with no pin left
stays in place, since removing it would change the base layers. A spare flop
joins a clock domain by moving its ``CLK`` pin from the tie to a leaf net of
that domain's tree with fewer than 8 sinks, and its ``RESET_B`` pin to the
domain's synchronized reset (``clk``, ``hclk`` or ``tck``). The leaf must be
gated only by the gates that the fix's registers should follow: most leaves
in the lanes sit behind a register group's gate, and a flop there loads only
when that group does. A flop behind the cluster's clock gate takes the
gate's delay (about 0.25 ns at slow) on top of its clock, so the gate's
``CLK`` pin joins a net one level above the leaves, and the leaf's arrival
plus the gate's delay must stay within 0.6 ns of the earliest sink. The far
lane leaves arrive near the latest sinks, so there a gate on a leaf would
break the skew limit. Every net that a fix joins, the reset and
``scan_en`` included, stays within the fanout limit of 8, and the cluster's
buffers split a full net, since an ECO adds no cell. A used spare flop and
clock gate take ``scan_en`` on their ``SCE`` pins, and a used flop is
stitched into the chain beside it in metal (its ``SCD`` from a chain flop's
``Q``, the next flop's ``SCD`` from its own ``Q``), after which the chain
record and the scan shift check follow the change. The
change is written as a netlist patch, ``eco/NAME/netlist.eco``, with one
edit a line (a new net, a spare pin joined to a net, a load moved to a
net), and applied by the ECO stage of the flow (``make eco ECO=NAME``,
``flow/eco.tcl``) to the final database. The stage checks every line before
it edits, removes the wires of the touched nets, routes them again
incrementally, stops if any cell was added, moved, resized or removed or if
the router leaves a violation, and writes a new layout (``make eco-views``
adds its views). Each ECO has a sign-off configuration of its own with a
``[frozen]`` table that keeps the logic but for what the patch adds, the
base layers, the placement, the pins and the outline, and holds the layers
above Metal5 unchanged. An ECO that changes the function keeps no logic
table: its RTL and bench changes are patches in ``eco/NAME``, applied to a
copy of the sources, and its configuration names that copy as the design
and the copy's synthesized netlist as the reference, so that equivalence
and the RTL check prove the ECO's netlist against the revised RTL.

Revision 1.2.1
--------------

Release 1.2.1 is a metal-only ECO of release 1.2's routed database. It
fixes the target-library race at a line start and the lost queued MBIST
start, keeps the last run's fail bits until the next run ends, and raises
the IDCODE version to 2 (``32'h2ACE0001``). The RTL and bench changes are
``eco/1.2.1/rtl.patch`` and ``eco/1.2.1/bench.patch``, and
``eco/1.2.1/netlist.eco`` holds the netlist change, written from the
synthesized patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - change
     - RTL
     - netlist
   * - target-library wait
     - ``lib_settle[1:0]`` follows ``dirty | ~config_idle``, and
       ``lib_wait`` holds a target write in ST_TARGET while ``core_up_h``
       is high and either is set
     - cluster 27: XOR, inverter and NAND for ``lib_busy``, two flops on
       the register block's ungated ``hclk`` leaf (3 sinks), the ``hresetn``
       tree and ``scan_en``, stitched into chain 7 ahead of ``dirty``, an OR,
       an OAI21 and an AND that give the data phase ``hclk_up & ~lib_wait``
       on three gate pins
   * - MBIST re-arm
     - ``start_armed`` clears in S_READY with the enable, when a run begins
     - cluster 31: two NOR2 and an AND2 for ``state == S_READY`` with the
       enable, on the re-arm gate's pin
   * - MBIST fail bits
     - a run's start no longer clears ``fail``
     - cluster 27: a NOR2 gives the hold term of the fail bits the clear
       alone, and a second NOR2 gives done a hold term of its own that
       keeps the run's start
   * - IDCODE version 2
     - ``32'h2ACE0001``
     - no spare: bits 28 and 29 swap their capture gates and shift inputs,
       four pins

Thirteen spare cells of two clusters are used, 45 of their pins are joined,
and 11 load pins are moved. No cell is added, removed, resized or moved, the base
layers are unchanged, and only Metal1 to Metal5 and their vias change. Chain
7 grows from 258 to 260 flops. The spare table of 1.2.1 gives each spare's
use, and the spare check holds the used spares to the patch and the others
to their ties. The remaining reach of the unused spares is reported, not
held to the 150 um bar, since the bar belongs to the base layers.

Revision 1.3
------------

Release 1.3 is a full-mask revision with release 1.2.1's function. The RTL
and bench patches of release 1.2.1 are folded into the sources as released,
and the IDCODE version rises to 3 (``32'h3ACE0001``), since every layer is
new. The AHB ID register keeps ``32'hACE0_0100``. The outline, the supply
taps and every pin keep release 1.2's places, layers and sizes, which
``make check-pins`` holds against release 1.2's abstract. The clock tree is
rebuilt as described under Clock tree and gating, and the layout, its
spares and its hand-off views are new. Release 1.2's two defects are
rebuilt on a copy of the sources (``tests/cases/release_1.2_defects.patch``
takes back the ``mbist.v`` and ``regs.v`` changes and keeps the IDCODE), on
which the bench must fail exactly release 1.2.1's three cases and the own
MBIST check's queued run must fail, while both pass on the sources.

Revision 1.4
------------

Release 1.4 is a full-mask revision that mends the resets of one domain
alone and the timing of ``scan_en``. Every group of bits that one event
changes crosses through an ``ace_sync_bus`` (see Clocks), the core reset
asserts at a ``clk`` edge and the stream ports act on ``rst_n`` as given
under Resets, and shift mode times ``scan_en`` (see Modes). The IDCODE
version rises to 4 (``32'h4ACE0001``). The AHB ID register keeps
``32'hACE0_0100``. The outline, the supply taps and every pin keep release
1.2's places, layers and sizes, which ``make check-pins`` holds. The clock
tree is built as in release 1.3. The directed simulations of
``tb/directed`` must pass on the sources and fail on release 1.3's, each on
its own fault (``make directed``, ``make directed-fault``).

Revision 1.4.1
--------------

Release 1.4.1 is a new layout of release 1.4's RTL. Its constraints hold
every path into a group synchronizer's first stages, and from ``rst_n`` into
both reset synchronizers' first stages, to 1.5 ns (see Clocks), and the
flow's placement and repairs see the bound. The RTL, the bench, the
IDCODE, the outline, the supply taps and every pin are release 1.4's. The
own group check must pass on the layout and fail on constraints without the
bound, and the directed runs with one bit of a group two receiving edges
late must fail as listed (``make directed-skew``).

Revision 1.4.2
--------------

Release 1.4.2 is a new layout of release 1.4's RTL. Its constraints add to
release 1.4.1's the bound of 4.0 ns on each reset's path to the reset pins
of the flops whose bits cross in a group (see Clocks), and placement and
repair see it. The RTL, the bench, the IDCODE, the outline, the supply taps
and every pin are release 1.4's. The own group check must pass on the
layout, and fail on the constraints without the reset bound and on a slow
reset wire into one of those flops.

Sizes and margins
=================

Each figure below is derived from the requirements, the kit's data or the
schedule. Figures not yet measured on a synthesized or placed design are
marked as estimates.

Pixel rate
----------

The requirements allow at most 2,048 core cycles for each pixel with four
targets and four lanes. At 7.518 ns that is 15.4 us a pixel, or about 64,900
pixels/s. At four lanes each lane holds 124 off-diagonal elements, so each
lane issues 124 x 4 products for the update, 124 x 4 for the downdate and 124
x 5 for the forward solves, 1,612 in all. The schedule model gives 1,776
cycles with every stage, as the testbench measures, which leaves 272 cycles
(13%) to the limit.

Lane count
----------

A lane's memory words are its factor words (the elements and diagonals of its
rows) plus two sets of seven vector slices of one word for each of its rows.
With three lanes the busiest lane holds 11 rows and 176 elements, so it needs
2,288 products a pixel and 341 words, and misses both the cycle limit and the
256-word memory. Four to six lanes fit, with the figures given under
Throughput. Each lane beyond four adds one two-port SRAM and about 7,000
cells, as a lane of the final layout holds (see Cells). Below about 1,200 cycles a pixel the column recurrence, not the
products, sets the rate.

Window ring
-----------

At pixel ``t`` with ``N`` = 64 and ``G`` = 8 the sequencer needs the slots of
``t-73`` (leaving spectrum) to ``t`` (test pixel), which are 74 slots. The
vectors of pixel ``t+1`` load while pixel ``t`` runs, which adds one more, so
75 slots are held by the engine. Five banks of 32 spectra give 160 slots and
leave 85 pixels of elastic space for line bursts from the sensor. The
rebuild after a downdate clamp reads only spectra inside the window, which
the ring still holds.

Rebuild
-------

A rebuild replays ``N`` update passes before the pixel is solved. Each pass
runs the update sweeps and the identity downdate sweeps, 992 products in the
busiest lane at four lanes, and then reloads the lanes, so it takes about
1,240 cycles (estimate from the product count, the pipeline tail and about 70
cycles of reload). At ``N`` = 64 a rebuild therefore takes about 82,000
cycles. At the full rate of one pixel in 2,048 cycles about 40 pixels arrive
meanwhile, which the 85 spare slots of the ring absorb. The cycle limit holds
for pixels without rebuild, and a configuration that rebuilds at nearly every
pixel (short window, small DIAG) cannot hold the rate.

Result FIFO
-----------

A pixel gives at most four detection records and one line-end record. The
sequencer reserves five entries when it starts a pixel and releases the
unused ones when the pixel's records are written, so it starts a pixel only
while the FIFO's count of held and reserved entries leaves five free. The 256
entries hold at least 51 pixels of records with the output stalled before
the input is held back.

Column loop
-----------

The loop from a lane's updated element through the rotation unit to the
rotation at every lane's input may take at most 18 cycles, registered SRAM
reads included. It takes 17, with the SRAM reads prefetched off the loop. A
further register on either crossing would still fit the limit and would cost
a few cycles a pixel.

Memory read path
----------------

At the slow corner the kit's Liberty gives 5.13 to 5.39 ns from clock to read
data at light load across the four macros, and the two-port macro is the
slowest. With 5% derate this is at most 5.67 ns, against 7.29 ns of period
less setup uncertainty, which leaves about 1.6 ns for the wire to the read
register at the macro's pins and its setup. No logic is allowed in that
cycle. Hold at the macro inputs is 0.5 to 0.85 ns on addresses and up to
1.05 ns on data at slow, so we plan for about 1,000 to 1,600 hold buffers on
SRAM inputs (estimate). The BIST bus is registered in each collar, so it
costs no hold buffers across the die.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - cells (estimate)
   * - 4 lanes (multiplier about 2,500 each, control and registers 1,200)
     - 14,800
   * - rotation and score units (two multipliers, normalization, seed
       table, pipeline, accumulators, compare)
     - 7,500
   * - window ring
     - 2,500
   * - sequencer, FIFO, registers, target library, MBIST, TAP
     - 4,700
   * - synthesized logic
     - 29,500
   * - clock tree, SRAM hold buffers and timing repair
     - 2,700
   * - placed
     - about 32,000

IHP SG13G2 has no full-adder cell, so the multipliers dominate. The lane
count is set after the first synthesis within 4 to 6, to come nearest to
31,000 placed cells while the cycles a pixel stay within 2,048.

Synthesis of the frozen RTL gives 63,942 cells and the final layout places
73,878, more than twice the estimate (see Status). Four lanes is the smallest
count that meets 2,048 cycles a pixel, and even three lanes would not reach
31,000 cells, so the rule above gives 4 lanes. The function is neither padded
nor cut. The planned size is therefore corrected to about 64,000 synthesized
and 74,000 placed cells. The requirements' figure of about 31,000 stays here
as the estimate that was missed, with the breakdown below, since the lane
count can no longer move the count towards it. Area recovery without loss of
function is later work.

The table below is the breakdown of the final layout of commit 991b5b4, which
is the layout of run 05. ``make cells`` wrote it with
``scripts/cell_breakdown.py`` from the final DEF and the kit's LEF. Flops are
the cells ``sg13g2_sdfrbpq`` and ``sg13g2_dfrbpq``, and area is the LEF size
of each cell. The layout of runs 07 and 08 places the same 73,878 cells, since
its decap cells go in only before detailed routing, and holds 44,971 decap
cells besides, which the count leaves out as it does fill.

- A placed cell is every instance of the DEF except fill, decap and well tap
  cells and the SRAM macros, which is how the sign-off placement figure
  counts. The DEF holds 443,660 instances: 369,771 fill cells, the 11 macros
  and 73,878 placed cells, 13 of them antenna diodes. The kit needs no well
  taps, and the layout has no decap cells.
- Synthesis flattens the units but keeps the hierarchy in the names of
  registers, macros and the cells of the SRAM wrappers (such as
  ``g_lane[0].u_lane.u_store``), and the name gives the unit. The collars
  inside the SRAM wrappers count with MBIST.
- The other 47,593 synthesized cells have generated names. Each goes to the
  unit of the cells that it drives, looking through unnamed logic and
  buffers to the first named cell, with each load counted once. Logic
  between two units therefore counts with the unit that receives it, so the
  OR that merges the lanes' pivots counts with rot. 272 cells drive two
  units equally and go to the first by name, and 66 drive only ports or scan
  pins and take the unit of their drivers.
- The cells that the layout adds are known by the names that the layout
  steps give them (``clkbuf_``, ``hold``, ``rebuffer``, ``remap``,
  ``fanout``, ``input`` and others) and by cell type for tie cells and
  antenna diodes.
- The script stops on an instance that no rule assigns, which
  ``make cells-fault`` shows on a copy with one register renamed, and on a
  total other than ``CELLS_EXPECT`` (73,878 here).

.. list-table::
   :header-rows: 1
   :widths: 58 14 12 16

   * - unit or source
     - cells
     - flops
     - area (um2)
   * - lane 0
     - 7,092
     - 781
     - 108,744
   * - lane 1
     - 7,030
     - 779
     - 108,205
   * - lane 2
     - 7,056
     - 779
     - 108,008
   * - lane 3
     - 7,030
     - 779
     - 108,565
   * - ring
     - 2,793
     - 691
     - 63,043
   * - rot
     - 15,092
     - 1,228
     - 207,382
   * - score
     - 4,861
     - 831
     - 88,969
   * - seq
     - 3,446
     - 791
     - 73,583
   * - fifo
     - 488
     - 136
     - 11,815
   * - regs
     - 916
     - 402
     - 31,101
   * - tlib
     - 232
     - 75
     - 6,249
   * - mbist and collars
     - 1,568
     - 329
     - 35,682
   * - tap
     - 222
     - 62
     - 4,707
   * - top-level glue
     - 65
     - 11
     - 1,466
   * - **units**
     - 57,891
     - 7,674
     - 957,519
   * - clock tree buffers
     - 2,204
     - 0
     - 30,212
   * - hold repair buffers
     - 1,222
     - 0
     - 13,207
   * - setup repair buffers
     - 7,759
     - 0
     - 54,042
   * - logic remapped by setup repair
     - 778
     - 0
     - 7,940
   * - slew, capacitance and fanout repair buffers
     - 1,359
     - 0
     - 11,095
   * - port buffers
     - 188
     - 0
     - 1,519
   * - scan port cells
     - 24
     - 0
     - 241
   * - tie cells
     - 2,440
     - 0
     - 17,709
   * - antenna diodes
     - 13
     - 0
     - 71
   * - **added by the layout**
     - 15,987
     - 0
     - 136,035
   * - **placed**
     - 73,878
     - 7,674
     - 1,093,553
   * - fill cells (not counted)
     - 369,771
     -
     - 1,309,775
   * - well tap cells (not counted)
     - 0
     -
     - 0
   * - SRAM macros (not counted)
     - 11
     -
     - 950,947

The units hold 57,891 of the 63,942 synthesized cells. The layout removed
6,051 of them (4,207 buffers, 1,065 inverters and 779 other gates) and added
15,987 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 56

   * - units
     - estimate
     - measured
     - reason for the gap
   * - 4 lanes
     - 14,800
     - 28,208
     - The pipelined 24x24 multiplier takes 3,819 cells a lane instead of
       2,500, because the kit has no full-adder cell and each adder bit is
       built of XOR, XNOR and AOI gates. The rest of a lane takes 3,233
       instead of 1,200: its 780 flops, the rounding shift and saturation of
       the element operation, the two address walkers and the read registers
       of its SRAM wrapper.
   * - rot and score
     - 7,500
     - 19,953
     - The two multipliers of rot take 8,612 cells. The rest of rot (6,480)
       is the second-order rsqrt core with its squarer and 128-entry seed
       table, normalization, the F slots of the five vectors (120 flops) and
       the pivot merge. The score unit (4,861) holds nine 40-bit accumulators
       with their exponents, their alignment shifters and the final compare.
   * - ring
     - 2,500
     - 2,793
     - Near the estimate. The five SRAM wrappers take 1,079 cells besides
       their collars, and the chained read data 226.
   * - seq, fifo, regs, tlib, mbist and collars, tap, top-level glue
     - 4,700
     - 6,937
     - The sequencer (3,446) holds the hold registers of the chains (256
       flops) and the FIFO reservation. The 11 collars take 1,300 cells and
       the MBIST controller 268.
   * - synthesized logic
     - 29,500
     - 57,891
     - Sum of the rows above, after the layout's removals.
   * - clock tree, hold buffers and repair
     - 2,700
     - 15,987
     - Hold buffers (1,222) are within the plan's 1,000 to 1,600. The setup
       repair, aimed at the slack that sign-off measures at slow with 5%
       OCV, adds 7,759 buffers and remaps 778 gates. The layout removed all
       4,207 buffers of synthesis, so part of these take their place. The
       kit's fanout limit of 8 gives 1,359 slew, capacitance and fanout
       buffers and a clock tree of 2,204 cells in clusters of at most 8
       sinks. Tie cells (2,440) drive 1,359 SRAM pins (the bit masks and
       delay selects, nearly one tie cell each) and the reset pins of 6,427
       flops that have no reset, up to 8 on a tie cell, since every flop of
       the kit has a reset pin. Port buffers (188), scan port cells (24) and
       antenna diodes (13) were not in the estimate.
   * - placed
     - about 32,000
     - 73,878
     -

The six 24x24 multipliers take 23,887 cells, 41% of the units. The placed
cells cover 1,093,553 um2 against the 0.62 mm2 of the floorplan estimate.
Scan flops add about 110,000 um2 of it, since ``sg13g2_sdfrbpq_1`` is
63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``. Of the 7,674 flops, 7,612
are scan flops (7,378 ``sg13g2_sdfrbpq_1`` and 234 ``sg13g2_sdfrbpq_2``) and
the other 62 (55 ``sg13g2_dfrbpq_1`` and 7 ``sg13g2_dfrbpq_2``) are the
TAP's, which is not scanned.

Outline and utilization
-----------------------

The macros take 5 x 784.48 x 118.78 + 4 x 702.83 x 136.97 + 416.64 x 118.78 +
784.48 x 64.36 um2, which is 0.951 mm2. With 0.62 mm2 of standard cells
(estimate) the 53% starting utilization gives 2.97 mm2, or 2,110 x 1,407 um
at 3:2. The columns need a core at least 2,070 um wide (40 for the west gap,
785 for the ring banks, 100 for the corridor, 442 for the FIFO and its
margins, and 703 for the lanes). The plan asked for channels of at least
40 um. The first global route overflowed along them, so they are 80 um, and
the west column uses 1,138 um of height for six macros and six channels,
which fits the core height of 1,523 um. The east column uses 548 um for the
lane SRAMs. At the
planned outline this leaves bands of about 215 um under each for the lane
logic, about 151,000 um2 each for about 3,700 cells. At the outline of the
synthesis the bands grow to about 244 um, or 171,000 um2, for about 6,500
cells of about 14 um2 on average, which fills about 53% of the band.

Clock insertion
---------------

The farthest sinks lie about 2.5 mm of path from the clock pin. We estimate
2.4 to 2.9 ns at slow with derate against the 3.0 ns limit, which is the
tightest margin of the plan until it is measured at the first placement.
Release 1.2 measured 2.546 ns, release 1.3's shallower tree 2.173 ns (run
34), and the same tree on release 1.4's placement 2.022 ns (run 42).

Static IR drop
--------------

Static drop is linear in current. A limit of 2% at 1.25 times full-load power
is therefore 1.6% at the full-load workload, which is the limit given to the
sign-off analysis. The five taps of each rail are spread along the centerline
of the die, so the longest path from a tap to a cell is about a tenth of the
die width along the centerline and half the die height across it.

Power
-----

Full load is the sustained workload at full rate with four targets. Idle is
the block configured with no pixels. Half rate is one pixel every twice the
cycles a pixel that the workload run measures, 3,552 cycles at the measured
1,776, with the workload's window, guard, targets and pixels, so that only
the pace differs. The workload run fails when its figure moves more than 1%
from 1,776. The half-rate run takes its activity from the start of pixel 76,
where the workload's timing starts with the window full, to the start of
pixel 99, the last.

Standard-cell power when idle must be at most 15% of full load, which the
unit clock gates and the SRAM enables give because only the input handshake,
the synchronizers and the pixel arrival logic run while idle.
Total power with SRAMs at half rate must be at most 60% of full load. The
power is computed on the final netlist with extracted parasitics and the
activity of each run at the typical corner.

Scan
----

About 5,000 flops in eight chains give about 625 flops a chain, or 25 us for
one load at 25 MHz (estimate).

Recovery
========

Release 1.0 places 73,878 cells where the requirements estimated about
31,000, and its standard cells take 70.5 mW at full load at the typical
corner. Release 1.1 recovers area and power with the function, the
schedule, the ports, the pins, the outline of 2,347.13 x 1,584.83 um and
the ten supply taps unchanged, and with the testbench of release 1.0 held.
The targets are at most 62,000 placed cells and at most 63.5 mW of
standard-cell power at full load, with every requirement still met: setup
slack at slow of at least +0.15 ns in every mode, hold at fast no worse
than +0.045 ns, clock insertion at most 3.0 ns and skew at most 0.6 ns
with derates at slow and fast, static IR drop, idle and half-rate ratios,
gating, scan, MBIST and the TAP as in 1.0.

Causes
------

The shares below are measured on the layout of release 1.0 (runs 07 to
09, the table under Cells, and the analyses of runs 10 and 12). The review
of this section (Design review, rows 17 to 21) corrected the first plan
where it counted on buffers that the fanout limit needs, and added the
clock gates of the last row.

.. list-table::
   :header-rows: 1
   :widths: 22 32 28 18

   * - cause
     - measured
     - fix
     - saving
   * - six 24x24 multipliers (four lane multipliers, two in the rotation
       unit)
     - 23,887 cells, 41% of the units' 57,891. Each adder bit is built of
       XOR, XNOR and AOI gates, since the kit has no full-adder cell.
       Alone at 7.518 ns a lane multiplier synthesizes to 3,251 cells with
       188 flops, and a rotation multiplier to 3,011 with 129.
     - Radix-4 recoding, with the pipeline registers at the same cycles so
       that every product leaves its multiplier in the same cycle as in
       1.0. Four structures were measured on one multiplier alone, and the
       one chosen is checked against the present multiplier before all six
       change.
     - about 370 cells and 25 flops a multiplier, about 2,200 cells in all
       (study, not 5,000 to 8,000)
   * - buffers of the placement repair
     - 7,754 ``rebuffer`` cells and 1,359 limit repair buffers. Taken out
       tree by tree, 6,341 of the 7,754 sit under nets that then break the
       fanout limit of 8, which alone needs at least 5,204 buffers there,
       and 749 under nets that break slew or capacitance. 265 repair slack
       only, and 399 nothing that a limit asks for (run 12).
     - The placer's repair passes are not kept (``GPL_KEEP_OVERFLOW`` = 0),
       so the limits are repaired once after global placement and slack
       after detailed placement. Fewer high-fanout nets, which the clock
       gates below remove with their enables, are what lowers the count.
     - about 800 cells at placement, none after routing by itself (run 12)
   * - tie cells
     - 2,440. 1,359 each drive one constant SRAM pin (bit masks tied to
       ones and delay selects), since the placement repair gives every
       macro pin its own tie. The rest drive the reset pins of flops
       without reset, about six to a cell.
     - One tie cell for each group of up to 8 neighbouring constant pins
       along one macro edge, the kit's fanout limit, placed in the first
       row below its pins and kept whole through the later repairs.
     - 1,180 cells (run 11)
   * - register groups clocked on every cycle
     - At full load every unit clock gate is open on every cycle. 6,500
       flops are clocked on every cycle and their clock pins draw 31.2 mW.
       The lanes' register files (768 flops) are written in under 1% of
       cycles, and the score unit's accumulator ring, the ring banks' and
       lane stores' read registers, the sequencer's hold register and the
       rotation unit's slot values change as rarely (run 10). Each of
       these flops also has a feedback multiplexer for its enable, since
       the kit has no flop with an enable pin.
     - A clock gate of the kit on each group's own enable, with the
       registers behind it written with no enable of their own.
     - about 9 mW of clock pins and clock tree, and one multiplexer a flop
       with the buffers of its enable net (2,075 cells at synthesis for the
       lanes' register files alone)
   * - synthesis effort
     - Synthesis of the frozen RTL at high effort gives 62,560 cells against
       63,953 at the default effort.
     - High effort.
     - about 1,400 cells
   * - score unit placement
     - The score unit sits in the south-west corner under the ring column,
       away from the FIFO at the north of the middle column and from the
       east edge that its records leave by.
     - A region for the score unit's registers under the FIFO, between the
       rotation unit and the FIFO, as the Floorplan section plans.
     - shorter nets between score, rot and the FIFO (run 12)
   * - worst setup path
     - Lane 2's pivot valid, through the lanes' pivot merge, into an
       operand register of the rotation unit's second multiplier. Two
       single-drive gates (``sg13g2_nand2_1``, ``sg13g2_a22oi_1``) driving
       about 100 fF across the middle column take 2.5 ns of its 6.4 ns.
     - The gates of paths within 1.3 ns of the clock are sized on the
       global routes, with no buffer added.
     - +0.559 ns of setup slack at sign-off on the layout of 1.0's RTL
       (run 12)

Budget
------

The budget is built from the measured lines above. Placed counts of the
layout of 1.0's RTL are 73,878, and the shared tie cells take 1,180 off.
The multipliers, the synthesis effort and the clock gates take off what
their synthesis gives, and the layout adds about the same per synthesized
cell as in 1.0. On the first measured figures (multipliers about 2,200,
synthesis effort about 1,400, the lanes' register files about 2,000) the
placed count comes to about 67,000. 62,000 is therefore out of reach
unless the further clock gates remove about 5,000 more cells with their
multiplexers and enable buffers, which their flop count (about 1,500)
does not promise. We go on with every fix, and the cell target stays open
with its best figure if three attempts miss it.

Power follows the clock gates. Of the 70.5 mW, the flops' clock pins draw
32.7 mW and the clock tree 17.6 mW, and the groups above carry about 11 mW
of it. The multipliers and the removed buffers save about 2 to 3 mW more
(run 10), so 63.5 mW is within reach if the gates hold what the analysis
gives.

Each idea is judged at placement first, and each decisive placement run has
its record under Runs. A target that three different, well-founded attempts
miss stays open with its best figure and what limits it, and the rest of the
recovery goes on.

Results
-------

Run 17, the whole sign-off of commit 0bffef0 with the project's own checks
on the same layout, gives these figures against release 1.0's (run 07).
The cell breakdown of both layouts, unit by unit, is in the document Cell
breakdown of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - placed cells
     - at most 62,000
     - 73,878
     - 66,016 (missed)
   * - standard-cell power at full load, typical
     - at most 63.5 mW
     - 70.5 mW
     - 57.3 mW
   * - setup at slow, every mode
     - at least +0.15 ns
     - +0.319 ns
     - +0.217 ns
   * - hold at fast, every mode
     - no worse than +0.045 ns
     - +0.045 ns
     - +0.049 ns
   * - clock insertion / skew with derates at slow
     - 3.0 / 0.6 ns
     - 2.679 / 0.564 ns
     - 2.737 / 0.561 ns
   * - idle / half rate over full load
     - 15% / 60%
     - 7.2% / 55.5%
     - 4.8% / 52.3%
   * - flops behind clock gates
     - at least 90%
     - 93.8%
     - 97.0%
   * - utilization of the frozen outline
     - at most 53.5%
     - 53.06%
     - 51.15%

Where the savings came from, by the breakdown: the units hold 6,316 cells
fewer (the multipliers and the feedback multiplexers that the register-group
gates remove), tie cells 1,293 fewer, and the setup and limit buffers
together 561 fewer. The layout adds 14,441 cells against 15,987, of which
6,066 buffer nets for slew, capacitance and the fanout limit of 8 and 2,491
repair setup with 747 remapped gates.

The cell target was missed after three attempts. The recovered RTL with the
shared ties placed 65,347 to 66,016 cells; the placement settings of run 12
saved about 800 cells at placement and none after routing by themselves;
and gating every register enable in synthesis placed 59,732 to 61,210 cells
but took clock insertion to 2.94 to 3.18 ns and skew to 0.77 to 0.89 ns
(run 15). The high synthesis effort named above, laid out once, placed
64,367 cells but missed hold by 0.1 ps at one SRAM input, and was not
adopted (run 19). What
limits the count is the fanout limit of 8 on the nets of the remaining
enables and operands, and the setup repair that the 0.2 ns margin asks for
(run 16).

The new register-group gates put a second gate level into the lanes, whose
registers spread wide, and the SRAM clock pins came out earliest: skew with
derates rose to 0.654 ns (run 15). A buffer of its own ahead of each SRAM's
clock pins after the tree took it back to 0.561 ns (run 16); tree estimates
from the kit's extraction rules and the router's own clock repair on the
detailed routes did not help.

Outline and checks
------------------

The outline stays 1.0's, which the chip's floorplan reserves. Recovery
lowers the utilization of that outline, so the own utilization check holds
that the die is 1.0's and that the utilization of the frozen outline is at
most 53.5%, and reports it, in place of 53% within 0.5. A smaller outline
would be a later derivative.

The RTL freeze is reopened only for the multipliers and the clock gates of
the register groups above, each change with its reason in its commit, and
the recovery ends with a new freeze commit.

Status
======

The RTL and the outline are frozen. The figures of this specification come
from these runs. Each is repeated by the command or check named with it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - lane-count study (``python3 model/schedule.py --rot-f 6``)
     - 1,731, 1,611 and 1,446 cycles a pixel at 4, 5 and 6 lanes, no port or
       order error
   * - schedule model (``python3 model/pipeline.py --timing
       tests/cases/timing.hex --records tests/cases/records.hex``)
     - the table under Record timing: 2,279 cycles from an idle block's last
       beat, 1,776 between pixels and 2,207 at a line start, result to
       result, and the record offsets
   * - rsqrt study (``python3 model/study_rsqrt.py``)
     - the table under Reciprocal square root
   * - test cases (``python3 model/make_cases.py --check``)
     - all cases in ``tests/cases`` match the reference model
   * - testbench on the RTL, sign-off bench check
     - 12 runs pass in both simulators, 1,776 cycles a pixel. The run
       ``step`` includes downdate clamps with their rebuilds, inside a line
       and at the last pixel of a line, and the run ``mbist`` clears the
       MBIST enable in mid-run and clears and restarts with the enable low.
       The run ``mbist`` plants faults in the SRAM models for single BIST
       sessions, and each MBIST run must report exactly the faulty SRAMs.
       The bench checks every record's cycle against the schedule model
       where the sink is ready (Record timing). Coverage passes. Mutants of
       release 1.1's bench (run 20): 26 of 30 caught against a bar of 26,
       and 16 of 20 in control logic against 14. The eight survivors are
       listed below.
   * - synthesis of the frozen RTL, slow corner
     - 63,942 cells by sign-off's count (63,953 by synthesis' own) and 7,674
       registers
   * - whole sign-off of the layout of commit 91ff66e (run 07), four modes,
       slow and fast corners, 5% OCV, extracted parasitics
     - SIGNOFF PASS at level ``ace``. Setup +0.319 ns at slow, hold +0.045
       ns at fast, clock latency 2.479 ns mean and register skew 0.269 ns,
       static IR drop 0.64% at full load, DRC (0 violations with the kit's
       deck), LVS, antennas, equivalence with the RTL, crossings and gate
       simulation pass. 73,878
       placed cells and 1.50 nF of decap
   * - second whole sign-off, ``make signoff`` on a clean checkout of the
       release commit b379d62 (run 09)
     - SIGNOFF PASS again, with the same layout (byte for byte the same DEF)
       and the same figures as run 07, and the own checks pass after it
   * - release run of release 1.1, ``make signoff RELEASE=1`` on a clean
       checkout of commit b9c3bf2 (run 21)
     - SIGNOFF PASS at the release bars, 31 checks, with the layout of runs
       17 and 18 byte for byte and the figures of the Recovery section's
       Results, and the own checks pass after it
   * - layout with spare cells, ``make signoff RECORD=1`` on a clean
       checkout of commit 1a177e4 (run 23)
     - SIGNOFF PASS, 30 checks, and the own checks pass: 80 spare clusters
       of 1,840 cells with every logic cell within 141.6 um of a full
       cluster, setup +0.275 ns, hold +0.074 ns, clock insertion 2.546 ns
       and skew 0.587 ns at slow with derates, 58.3 mW of standard cells at
       full load, idle 5.0%, half rate 52.4%, 97.0% of flops gated,
       utilization 51.91% with the spares, 65,476 placed cells with the
       spares apart
   * - release run of release 1.2, ``make signoff RELEASE=1`` on a clean
       checkout of commit 181eec0 (run 25)
     - SIGNOFF PASS at the release bars, 31 checks, with the layout of run
       23 byte for byte and its figures, and the own checks, the spare check
       among them, pass after it
   * - trial metal-only ECO on the 1.2 layout (run 24), ``make eco
       ECO=trial`` and ``signoff run signoff/ace_eco_trial.toml``
     - two spare inverters drive one lane net again, 4 nets rerouted with
       no cell added, moved, resized or removed; SIGNOFF PASS with 30
       checks, frozen included, in the run with ``--record``
   * - release 1.2.1's new bench cases on release 1.2's RTL and on the
       patched RTL, ``make eco-cases-fault ECO=1.2.1`` (run 26)
     - the write-back race, the ``hresetn`` race and the queued MBIST run
       fail on release 1.2's RTL, each on its defect, and every run passes
       on the patched RTL
   * - release 1.2.1's ECO stage, ``make eco ECO=1.2.1`` (run 27)
     - 13 spares used, 44 nets rerouted, no cell added, moved, resized or
       removed; equivalence with the patched synthesis, the RTL check,
       frozen, timing and electrical checks pass
   * - record run of release 1.2.1's configuration, ``make signoff-eco
       ECO=1.2.1 RECORD=1`` on a clean checkout of commit dea217c (run 28)
     - SIGNOFF PASS, 31 checks, frozen and goals included, and the own
       checks pass on the ECO layout with the queued MBIST run and 1.2.1's
       IDCODE: every figure of release 1.2 held, chains of 7,460 flops,
       97.0% of flops gated (7,295 of 7,522), half rate 52.5%, 13 spares
       used and 209.9 um reached by the untouched clusters
   * - release run of releases 1.2 and 1.2.1, ``make signoff RELEASE=1`` on a
       clean checkout of commit 1f8b7ab (run 29)
     - SIGNOFF PASS at the release bars for both configurations (31 and 32
       checks), with the layouts of runs 25 and 28 byte for byte, and the
       own checks pass on both
   * - where release 1.2's skew comes from, ``make clock-branches`` on
       run 29's layout (run 30)
     - 0.587 ns with derates at slow: 0.224 ns of derate on a latest
       arrival of 2.42 ns and 0.363 ns of spread over both edges, 0.075 ns
       of it from the falling edge
   * - release 1.3's clock tree, three designs (runs 31 to 33), each judged
       on the global routes (``make clock-grt``) and routed
     - skew with derates at slow 0.545, 0.551 and 0.492 ns against 0.614 ns
       for release 1.2's settings on the new RTL; the global routes'
       estimate within 0.04 ns of the routed tree
   * - release 1.3's layout in the working build, ``signoff run --only
       slack,electrical,clocks`` and the own clock check (run 34)
     - setup +0.390 ns, hold +0.094 ns, insertion 2.173 ns and skew
       0.485 ns at slow with derates; the SRAM hold margin of the repair
       measured again (0.05 ns)
   * - trial metal-only ECO on release 1.3's layout, ``make eco
       ECO=trial-1.3`` (run 35)
     - two spare inverters, 4 nets rerouted, no cell changed; frozen,
       structure, slack, electrical and equivalence pass in its own
       configuration
   * - earlier releases rebuilt from their commits (run 38)
     - the final DEFs of releases 1.2.1, 1.2 and 1.1 equal their recorded
       checksums, and release 1.0's is recorded
   * - record run of release 1.3, ``make signoff RECORD=1`` on a clean
       checkout of commit f5dd2d4 (run 36)
     - SIGNOFF PASS, 30 checks, and the own checks pass with the queued
       MBIST run: setup +0.390 ns, hold +0.094 ns, clock insertion 2.173 ns
       and skew 0.485 ns at slow with derates, 62.2 mW of standard cells at
       full load, idle 4.7%, half rate 52.8%, 97.0% of flops gated, IR drop
       0.64%, utilization 51.96%, spare reach 140.7 um, 65,007 placed cells
       with the spares apart
   * - release run of release 1.3, ``make signoff RELEASE=1`` on a clean
       checkout of commit f6c41e0 (run 37)
     - SIGNOFF PASS at the release bars, 31 checks, with run 36's layout
       byte for byte and its figures, and the own checks pass after it
   * - directed crossing and reset tests, ``make directed`` and ``make
       directed-fault`` (run 39)
     - the four tests pass on release 1.4's sources and fail on release
       1.3's, each with its expected line
   * - target-word waits and the line-start margin, ``make
       directed-figures`` and ``make directed-line-margin``
     - 8 ``hclk`` cycles after a register write, one wait state otherwise,
       and a line takes a change that ends 5 ``hclk`` cycles before its
       first beat (4.12 cycles needed with the transfer's bits one edge
       late)
   * - ``scan_en`` timed in shift on release 1.3's layout (run 40)
     - the TAP's gates and the clock pairing found, the flow's bound added;
       sdc, constrained, exceptions, slack, electrical and clocks pass
   * - release 1.4's layout in the working build (run 41)
     - setup +0.598 ns, hold +0.098 ns, ``scan_en`` setup +15.72 ns and hold
       +0.19 ns in shift, insertion 2.022 ns and skew 0.439 ns at slow with
       derates; the own checks pass and fail on their damaged inputs
   * - record run of release 1.4, ``make signoff RECORD=1`` on a clean
       checkout of commit bf40039 (run 42)
     - SIGNOFF PASS, 30 checks, DRC with the kit's extra rules included, and
       the own checks pass: setup +0.598 ns, hold +0.098 ns, clock insertion
       2.022 ns and skew 0.439 ns at slow with derates, 61.0 mW of standard
       cells at full load, idle 5.6%, half rate 53.0%, 96.4% of flops gated,
       IR drop 0.64%, utilization 52.02%, spare reach 139.6 um, chains of
       7,484 flops, 66,377 placed cells with the spares apart
   * - release run of release 1.4, ``signoff run --release`` on a clean
       checkout of commit fe7278d (run 43)
     - SIGNOFF PASS at the release bars, 31 checks, with run 42's layout
       byte for byte and its figures
   * - layouts with the group bound in the working build, ``signoff run
       --only timing``, the own clock and group checks, and the directed
       figures with crossing delays (run 44)
     - the layout kept (synthesis without the bound, the reset
       synchronizers bounded too) has setup +0.591 ns, hold +0.0415 ns,
       insertion 2.029 ns and skew 0.448 ns at slow with derates, and its
       widest group resolves within 1.040 ns; the group check fails on
       constraints without the bound and on a slow first-stage wire;
       8 ``hclk`` cycles of target-word wait up to 4.9 ns each way, and the
       line-start margin of 5 cycles with 2.2 ns (4.996 cycles needed with
       the transfer's bits one edge late)
   * - record run of release 1.4.1, ``make signoff RECORD=1`` on a clean
       checkout of commit fe01b43 (run 45)
     - SIGNOFF PASS, 30 checks, DRC with the kit's extra rules included,
       and the own checks pass on the same DEF: setup +0.591 ns, hold
       +0.0415 ns, clock insertion 2.029 ns and skew 0.448 ns at slow with
       derates, 61.0 mW of standard cells at full load, idle 4.7%, half
       rate 52.9%, 96.4% of flops gated, IR drop 0.61%, utilization 52.02%,
       spare reach 139.0 um, chains of 7,484 flops, widest synchronizer
       group 1.040 ns, 65,160 placed cells with the spares apart (the group
       check's result read once its folder was mended, commit 00882e6)
   * - release run of release 1.4.1, ``signoff run --release`` on a clean
       checkout of commit 24a75bb (run 46)
     - SIGNOFF PASS at the release bars, 31 checks, with run 45's layout
       byte for byte and its figures
   * - layouts with the reset bound in the working build, ``signoff run
       --only timing`` and the own clock and group checks, and the extended
       group check on release 1.4.1's layout (run 47)
     - the group check fails on release 1.4.1's constraints and on a slow
       reset wire; with the core reset's bound in the constraints and the
       block pins' in the flow's constraints sign-off timing passes with
       setup +0.514 ns and hold +0.0515 ns, insertion 2.025 ns and skew
       0.431 ns at slow with derates, and the widest reset change resolves
       within 1.376 ns
   * - record run of release 1.4.2, ``make signoff RECORD=1`` on a clean
       checkout of commit 7724be8 (run 48)
     - SIGNOFF PASS, 30 checks, DRC with the kit's extra rules included,
       and the own checks pass on the same DEF: setup +0.514 ns, hold
       +0.0515 ns, clock insertion 2.025 ns and skew 0.431 ns at slow with
       derates, 61.1 mW of standard cells at full load, idle 5.3%, half
       rate 52.9%, 96.4% of flops gated, IR drop 0.61%, utilization 52.02%,
       spare reach 141.6 um, chains of 7,484 flops, widest synchronizer
       group 1.056 ns, widest reset change 1.376 ns, 66,123 placed cells
       with the spares apart
   * - release run of release 1.4.2, ``signoff run --release`` on a clean
       checkout of commit a0cef25 (run 49)
     - SIGNOFF PASS at the release bars, 31 checks, with run 48's layout
       byte for byte and its figures
   * - cell breakdown of the final layout
       (``make cells CELLS_EXPECT=73878``)
     - the table under Cells, with units and added cells adding up to the
       73,878 placed cells
   * - the project's own checks on the final netlist of run 07
       (``make checks``)
     - scan shift through 8 chains of 7,612 flops, no unknown control output
       after reset, MBIST passes on all 11 SRAMs and reports two planted
       faults through the TAP, clock insertion 2.679 ns and skew 0.564 ns
       at slow and 1.210 ns and 0.263 ns at fast, with derates, over every
       flop and SRAM clock pin, 93.8% of flops gated (7,198 of 7,674),
       utilization 53.06%
   * - power on the final netlist of run 07, typical corner, activity of
       each run (``make check-power``)
     - full load 84.2 mW (SRAMs 13.7 mW), idle standard cells 7.2% of full
       load, half rate 46.7 mW, 55.5% of full load

Four of the 30 mutants over all modules survive the testbench in release
1.4's draw (run 42). None of them changes what the interface lets a test
see:

- ``rtl/tlib.v``, the target library's SRAM read enable never reset. The
  register reloads 0 from its own logic at the first clock edge in reset,
  so it holds the reset value before any read.
- ``rtl/ace_clock_gate.v`` at the sequencer's forward-solve hold gate
  (``u_seq.u_gate_hold_f``), its clock pin inverted. The hold registers then
  load half a cycle early with the value they would load at the edge, and
  nothing reads them in between, so no port differs. Run 14 shows this with
  checkers bound into the design, which the bench may not hold.
- ``rtl/lane.v``, the row interlock of lane 2 (``solve_ready`` stuck at 1).
  At LANES = 4 the rotation unit's fixed delays keep each solve three or
  more cycles behind the write of the row it reads, so the interlock never
  acts. Release 1.1's draw also left lane 1's interlock (a bit of
  ``local_row`` stuck at 1 in ``regfile_busy``), for the same reason.
- ``rtl/ace_sram_2p_256x32.v``, lane 1's port B read register in BIST, with
  the BIST read enable stuck at 1. BIST enables port B only for the reads of
  the last March element, so the read enable is 1 whenever port B is
  enabled, and the register loads as before.

Four of the 20 mutants in control logic survive, for these reasons:

- ``rtl/seq.v``, ``state == STATE_LOAD`` stuck at 0 in ``loading``. The
  ring's and the library's clock gates are also opened by their own read
  requests and read pipelines, which cover every load, so only power
  changes.
- ``rtl/regs.v``, ``config_take`` inverted where it loads ``cfg_lib``. The
  library bit then follows the held snapshot a few cycles before the
  synchronized request takes it. The interface leaves the order of a
  configuration change and a line start free, so a test that keeps to it
  cannot see the earlier bit.
- ``rtl/fifo.v``, ``used != 0`` stuck at 1 in the FIFO's busy output. The
  FIFO's clock gate then stays open while the FIFO is empty, which changes
  power only.
- ``rtl/score.v``, ``middle_ready`` never reset. The compare clears it when
  it enters the multiply state, before anything reads it.

The line-start wait with ``last_go_fresh`` stuck at 1, a survivor of release
1.0's bench, is caught by the exact line-start check (2,215 against 2,207
cycles, ``make timing-case-fault``).

The SRAM timing comes from the kit's Liberty. The fast-corner timing of the
standard cells is at -40 C, since the kit has no standard-cell Liberty at
-55 C.
