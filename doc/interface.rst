=====================
Mantid-ACE interface
=====================

Mantid-ACE takes pixels on a 64-bit AXI4-Stream input, scores each of them
against four target signatures, and sends a 32-bit record for each detection
and each line end on an AXI4-Stream output. It is configured over
AHB-Lite, and its memory BIST is run through an IEEE 1149.1 TAP. Each port
group belongs to one of three asynchronous clocks. The algorithm and the
internal structure are given in the specification (Mantid-ACE specification).
This document gives what is seen at the ports and registers.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 8 56

   * - port
     - width
     - dir
     - clock
     - use
   * - ``clk``
     - 1
     - in
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - ``clk``
     - four bands of a pixel, signed 16-bit each
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - beat accepted, registered
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a line (beat 7 of its last pixel)
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - first beat of a line (beat 0 of its first pixel)
   * - ``m_axis_tdata``
     - 32
     - out
     - ``clk``
     - record
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - record valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - record taken
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - line-end record, equal to ``m_axis_tdata[31]``
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - 1
     - in
     - async
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     -
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tck``
     - 1
     - in
     -
     - TAP clock, 20 MHz
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - 1
     - in
     - ``tck``
     - TAP inputs, sampled on the rising edge
   * - ``tdo``
     - 1
     - out
     - ``tck``
     - TAP output, changes on the falling edge
   * - ``test_mode``
     - 1
     - in
     - static
     - scan test, reset pins act directly
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable, clock gate test enable
   * - ``scan_in``
     - 8
     - in
     - ``clk``
     - chain inputs, seven chains on ``clk`` and one on ``hclk``
   * - ``scan_out``
     - 8
     - out
     - ``clk``
     - chain outputs, low unless ``scan_en`` is high

All inputs are timed from the mean arrival of their clock at the flops. The
budgets are 3.0 ns on the pixel input, 3.8 ns on the score output, 9 ns on
AHB-Lite and 20 ns on the TAP and scan ports, for inputs and outputs alike.
In scan shift all ports belong to the tester with 20 ns.

Clocks
======

The three clocks are asynchronous to each other. Each may run at any
frequency up to its rated one (133 MHz for ``clk``, 50 MHz for ``hclk`` and
20 MHz for ``tck``), with no relation to the others. The figures that this
document gives in ``hclk`` cycles hold at the rated frequencies.

Pixel input
===========

A pixel is 32 bands in eight beats. Beat ``b`` carries bands ``4b`` to
``4b+3``, and band ``4b+k`` is in bits ``16k+15`` to ``16k`` as a signed
16-bit number. The scene mean is removed upstream.

A beat is taken in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. ``s_axis_tready`` is registered, and changes only at ``clk``
edges except when ``rst_n`` falls (see Resets). It is low while any of these
holds:

- ``rst_n`` is low, the core is in reset, or the core has not yet fetched
  its configuration after a reset,
- ``CTRL.ENABLE`` is 0,
- the MBIST enable is set,
- no slot of the window ring is free,
- the two-entry input buffer is full, which a vector read of the bank that
  the next beat writes can cause for a cycle,
- five pixels that start or end a line, a pixel that does both counting
  once, wait for the sequencer. The last beat of a sixth such pixel then
  waits in the input buffer, and the buffer fills behind it.

Taking a beat while ``s_axis_tvalid`` is low does nothing, and the source may
raise or drop ``s_axis_tvalid`` in any cycle.

Lines
-----

A line starts at a pixel whose beat 0 has ``s_axis_tuser`` high and ends at a
pixel whose beat 7 has ``s_axis_tlast`` high. Pixels are numbered from 0 in
their line. A line of one pixel has ``s_axis_tuser`` on beat 0 and
``s_axis_tlast`` on beat 7 of that pixel. The pixel index and the pixel count
in the records are 16 bits wide, so they wrap on a line of more than 65,535
pixels.

The following cases break these rules. Each sets ``STATUS.PROTO``. A
``s_axis_tlast`` on a beat other than 7 sets it at that beat, and the other
three set it when the sequencer reaches that pixel in the stream.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - outcome
   * - ``s_axis_tuser`` on beat 0 while a line is open
     - The open line ends with an aborted line-end record, and the new line
       starts with this pixel.
   * - ``s_axis_tuser`` on a beat other than 0
     - The partial pixel is discarded. This beat becomes beat 0 of a new line
       as above. A line is open only once its first pixel has completed, so
       a ``s_axis_tuser`` on a later beat of a line's first pixel ends that
       line with no record.
   * - ``s_axis_tlast`` on a beat other than 7
     - The flag is ignored, and the pixel and line go on.
   * - a pixel with no open line
     - The pixel is discarded.

After a core reset, and after MBIST, beats are discarded without setting
``STATUS.PROTO`` until a beat with ``s_axis_tuser`` high arrives. That beat
is beat 0 of a new line.

Window and scoring
------------------

Pixel ``t`` of a line is scored against a background window of up to ``N``
spectra of the same line, which ends ``G`` pixels before it. The window holds
the spectra ``t-G-N`` to ``t-G-1`` that exist, so the first ``G+1`` pixels of
a line are scored against the regularization alone. A record of a pixel whose
window holds fewer than ``N`` spectra has its partial flag set. ``N``, ``G``,
the regularization, the threshold, the target enables and the library half
are those latched at the start of the line, as described under
`Configuration`_. The arithmetic is fixed in the specification, section
Algorithm, and the reference model gives the records of any input bit for
bit.

Score output
============

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``[31:30]``
     - record
   * - ``01``
     - Detection. ``[29]`` partial window, ``[28]`` library half, ``[27:26]``
       target slot, ``[25:16]`` zero, ``[15:0]`` pixel index in its line.
   * - ``10``
     - Line end. ``[29]`` a rotation of this line was clamped, ``[28]``
       library half, ``[27:16]`` zero, ``[15:0]`` number of pixels in the
       line.
   * - ``11``
     - Aborted line end. ``[29:16]`` zero, ``[15:0]`` number of pixels of the
       line scored before the abort. A count of 0 with ``[29:16]`` zero after
       a core reset or after MBIST is the reset record.

Code ``00`` is never sent. ``m_axis_tlast`` equals ``m_axis_tdata[31]``, so
it is high on line-end, aborted and reset records. A pixel gives up to four
detection records in slot order, followed by the line-end record if it is the
last pixel of its line. Records leave in pixel order.

A slot reports a detection when it is enabled (``CTRL.TEN``) and

.. math::

   (z_k^T y)^2 \ge \theta \, (z_k^T z_k)(y^T y)

holds with both norms above zero, where ``y`` and ``z_k`` are the forward
solves of the test pixel and target ``k`` against the factor of the window.

Handshake
---------

A record is sent in a cycle where ``m_axis_tvalid`` and ``m_axis_tready`` are
both high. ``m_axis_tvalid`` stays high, and ``m_axis_tdata`` and
``m_axis_tlast`` stay unchanged, until the record is taken. Only ``rst_n``
and the entry into MBIST withdraw a record that is offered (see Resets and
Memory BIST). ``m_axis_tdata`` and ``m_axis_tlast`` change only at ``clk``
edges, and ``m_axis_tvalid`` does too except when ``rst_n`` falls.

Records wait in a 256-entry FIFO, so the output may be stalled for any
number of cycles without loss. After a stall the FIFO sends one record every
two cycles. A stalled output holds back new pixels through the window ring
once the FIFO cannot take five more records, and then ``s_axis_tready``
falls when the ring is full.

Record timing
-------------

Record timing is exact while ``m_axis_tready`` stays high and the line has
no clamp (line-end record bit 29 clear). Register and TAP accesses do not
move it, since library writes wait for vector reads and settings apply at a
line start. MBIST and the resets stop the stream. Times are in ``clk``
cycles. A pixel's result cycle ``R`` is internal, and every record of the
pixel leaves ``R`` plus a fixed offset after it. The offset depends only on
which of the pixel's five record steps write a record (the detections of
slots 0 to 3 in slot order, then the line end):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - steps that write a record
     - offsets of their records
   * - slot 0
     - 6
   * - slots 0, 2 and 3
     - 6, 9, 10
   * - slots 0 to 3
     - 9, 10, 13, 14
   * - slots 0 to 3 and the line end
     - 10, 11, 14, 15, 18
   * - the line end alone
     - 10

``tests/cases/records.hex`` holds the offsets of all 32 patterns. At four
lanes the result cycles follow these figures, where a beat's cycle is the
cycle of its handshake and "in time" is the stated condition. With five or
six lanes the offsets of ``records.hex`` hold and the intervals are free.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - interval
     - cycles
     - condition
   * - last beat of a line's pixel 0 at an idle block to its result
     - 2,279
     - pixel 1's last beat at most 452 cycles after pixel 0's
   * - the same without a pixel behind it
     - 2,277
     - no further pixel taken before that result
   * - result to result of two full-window pixels of a line (both with
       pixel index ``N + G + 2`` or more)
     - 1,776
     - each pixel's last beat at least 66 cycles before the result of the
       pixel two ahead of it, for this pixel and the next
   * - the same where the later pixel ends its line
     - 1,774
     - as above
   * - result of the line ahead's last pixel to the result of a line's
       pixel 0, line ahead of two or more pixels
     - 2,207
     - pixel 0's last beat at least 72 cycles before that result, and pixel
       1's at most 380 cycles after it
   * - the same for a line of one pixel
     - 2,205
     - pixel 0's last beat as above
   * - the same two intervals where the line ahead has one pixel
     - 2,215 and 2,213
     - as above

The block is idle when the line ahead's end record has been taken before
pixel 0's first beat. A line behind a line of one pixel also waits until the
lanes are idle, which gives the last row. Intervals between earlier pixels
of a line (pixel index below ``N + G + 2``) are free.

For example, when the line ahead's last pixel writes only the line end and
the new line's pixel 0 detects slot 0 only, the first record of the new line
leaves 2,207 + 6 - 10 = 2,203 cycles after the end record. Two pixels in
steady state with the same detections follow each other by 1,776 cycles at
every record.

A pixel that misses its condition waits for its input, and its figures are
then lower bounds. While the sink stalls, and in a line with a clamp, record
timing is free. Records then still keep their order and none is lost.

AHB-Lite registers
==================

The slave answers word accesses (``hsize`` = 2) with ``hsel`` high and
``htrans`` NONSEQ or SEQ. Other sizes get a two-cycle ERROR response and
change nothing. IDLE and BUSY transfers get a zero-wait OKAY. Unmapped
addresses read 0 and ignore writes with OKAY. Register reads and writes have
no wait states and are served whatever the state of the core. Only target
writes wait, as described below. ``hrdata`` is 0 outside the data phase of a
read.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - ``32'hACE0_0100``
   * - 0x004
     - CTRL
     - RW
     - ``[0]`` ENABLE, ``[1]`` LIB, ``[7:4]`` TEN
   * - 0x008
     - STATUS
     - RO, W1C on ``[1:0]``
     - ``[0]`` CLAMP, ``[1]`` PROTO, ``[2]`` PENDING, ``[3]`` CORE_READY,
       ``[4]`` ACTIVE_LIB
   * - 0x00C
     - WINDOW
     - RW
     - ``[6:0]`` N, ``[11:8]`` G
   * - 0x010
     - DIAG
     - RW
     - ``[22:0]`` initial diagonal
   * - 0x014
     - THRESH
     - RW
     - ``[15:0]`` theta
   * - 0x200 to 0x3FC
     - TLIB
     - WO
     - target library window, reads return 0

Bits not listed read 0 and ignore writes. After reset CTRL reads 0xF0,
STATUS 0x08 once the core is ready, WINDOW 0x840, DIAG 32 and THRESH 0x8000.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - reset
     - meaning
   * - CTRL.ENABLE
     - 0
     - The core takes pixels when 1. It acts at once on the input.
   * - CTRL.LIB
     - 0
     - Library half for the next line. 0 makes targets 0 to 3 active and 1
       makes targets 4 to 7 active.
   * - CTRL.TEN
     - 4'hF
     - Enable of each target slot. Bit ``4+k`` of CTRL enables slot ``k``.
   * - STATUS.CLAMP
     - 0
     - Sticky. A rotation floored ``x`` since the last clear.
   * - STATUS.PROTO
     - 0
     - Sticky. The input broke a line rule since the last clear.
   * - STATUS.PENDING
     - 0
     - CTRL.LIB differs from ACTIVE_LIB, so a change of half waits for a
       line start.
   * - STATUS.CORE_READY
     - 0
     - The core is out of reset, holds the configuration and is not in
       MBIST.
   * - STATUS.ACTIVE_LIB
     - 0
     - Library half that the core uses for its current line.
   * - WINDOW.N
     - 64
     - Window length, 1 to 64. A write of 0 reads back as 1 and a write above
       64 as 64.
   * - WINDOW.G
     - 8
     - Guard, 0 to 8. A write above 8 reads back as 8.
   * - DIAG
     - 32
     - Initial diagonal ``sqrt(d)`` in factor LSBs (``2^-5``), so 32 gives
       ``d`` = 1.0. A write below 32 reads back as 32.
   * - THRESH
     - 16'h8000
     - Theta, unsigned with 16 fraction bits, so 16'h8000 is 0.5.

Configuration
-------------

The registers live on ``hclk``. Their values cross to the core as held data
behind a toggle request and acknowledge. Every write to CTRL, WINDOW, DIAG or
THRESH starts a transfer, also one that writes the value already held, and
so does a STATUS write with bit 0 or 1 set. A transfer starts once no other
is in flight. A snapshot register is then loaded from the registers, and the
core takes the snapshot on the synchronized request and then acknowledges.
A register write during a transfer is accepted with OKAY and no wait, and
starts another transfer after the acknowledge, so the core ends up with the
last written values.

ENABLE acts on the input as soon as it reaches the core. N, G, DIAG, THRESH,
TEN and LIB take effect at the next line start. They are latched when the
sequencer starts loading the vectors of the first pixel of a line and are
carried with that line to its records.

Writing CTRL.LIB to a value other than ACTIVE_LIB sets STATUS.PENDING at
once. PENDING clears when the core latches the new half at a line start and
ACTIVE_LIB follows. The core switches ACTIVE_LIB only once it no longer
reads the old half.

A write-back of CTRL.LIB to ACTIVE_LIB cancels the swap if it reaches the
core before the next line start. PENDING then reads 0 and no swap happens.
If a line start has already latched the new half, the swap happens: that
line runs on the new half, PENDING reads 1 once ACTIVE_LIB follows, and the
next line start swaps back. The register block judges target writes only
once the written value has reached the core (see Target library), so they
always see the outcome.

Writing 1 to STATUS.CLAMP or STATUS.PROTO clears that bit. The clear crosses
to the core with the next snapshot transfer, and the bit reads 0 from the end
of the write on, because the register masks it until the status of the core
confirms the clear. An event that the core sees after it has applied the
clear sets the bit again.

Target library
--------------

The library holds eight targets of 32 bands. Targets 0 to 3 form half 0 and
targets 4 to 7 form half 1. One half is active and the other is the shadow
half, which is the half that CTRL.LIB does not select. Writes to the TLIB
window go to the shadow half.

The word at ``0x200 + slot*0x40 + 4*w`` (slot 0 to 3, ``w`` 0 to 15) holds
band ``2w`` in bits 15 to 0 and band ``2w+1`` in bits 31 to 16 of that slot of
the shadow half, as signed 16-bit numbers. Address bit 8 is not decoded, so
0x300 to 0x3FC repeat 0x200 to 0x2FC. Words are written in pairs, even word
first. An even word is held in the register block, and an odd word completes
a 64-bit write of bands ``4b`` to ``4b+3`` (``b = w div 2``) to the library
memory, together with the even word written last. The data phase of the odd
word waits, with ``hreadyout`` low, until the core acknowledges the write.

The register block decides every target word in the first cycle of its
data phase, so each word has one wait state with ``hreadyout`` low. After it
an even word with no transfer due gets OKAY, and a refused word gets the two
cycles of ERROR.

The decision itself waits, with ``hreadyout`` low, while the core is up and a
configuration transfer is due or in flight, and for two ``hclk`` cycles after
its acknowledge. The core then holds CTRL.LIB as the register block has it,
and ACTIVE_LIB has crossed back, so PENDING gives the half that the next line
will take. With the deciding cycle included, ``hreadyout`` is low for 8
``hclk`` cycles at the rated clocks when the word follows a register write,
a STATUS clear included, and for the deciding cycle alone when no register
has been written.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target write
     - response
   * - while a configuration transfer is due or in flight, core up
     - waits with ``hreadyout`` low until two ``hclk`` cycles after the
       acknowledge, then as below
   * - while STATUS.PENDING is 1
     - ERROR after the wait state, nothing changes
   * - while the core is in reset or in MBIST
     - ERROR after the wait state, nothing changes
   * - odd word waiting when ``rst_n`` is asserted or MBIST is entered
     - ERROR, unless the core has written the pair and its acknowledge
       reaches the register block ahead of the core reset, which gives
       OKAY. At the rated clocks a word whose pair the core has not written
       when ``rst_n`` falls or the MBIST hold begins always gets ERROR.
       After ERROR the pair may or may not have been written, since the
       core runs on for two ``clk`` edges before its reset.
   * - in the first cycles after ``hresetn``
     - waits with ``hreadyout`` low until the register block sees the core
       and the default configuration has reached it, then as above
   * - even word, otherwise
     - OKAY after the wait state
   * - odd word, otherwise
     - OKAY once the core has written the pair

A target write gets ERROR while the core is in reset, until the register
block sees the core up again, a few ``hclk`` cycles after the core reset is
released. The core then fetches the configuration, and target writes wait
for it, so STATUS.CORE_READY reads 1 before the first target write after
``rst_n`` gets OKAY. The core reset begins two ``clk`` edges after ``rst_n``
falls and reaches the register block a few ``hclk`` cycles later, so an even
word decided in between can still get OKAY. An even word is only held, and
the odd word that would complete its pair gets ERROR, so the library memory
does not change while the core is in reset.

After ``hresetn`` the core-side fields of STATUS (CLAMP, PROTO, PENDING,
CORE_READY and ACTIVE_LIB) read 0 until the register block sees the core
again, a few ``hclk`` cycles after the reset ends. Software waits for
STATUS.CORE_READY before it reads them. What CLAMP and PROTO then read is
given under Resets.

Test access
===========

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary register.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - instruction
     - code
     - data register
   * - IDCODE
     - 4'b0001
     - 32 bits, ``32'h4ACE0001`` in release 1.4, ``32'h3ACE0001`` in
       release 1.3, ``32'h2ACE0001`` in release 1.2.1 and ``32'h1ACE0001``
       before. Selected after a TAP reset.
   * - MBIST_CTRL
     - 4'b0100
     - 4 bits, ``[0]`` enable, ``[1]`` start, ``[2]`` clear, ``[3]``
       reserved. Capture-DR loads the value last updated, with bit 3 as 0,
       so an update without a shift changes nothing.
   * - MBIST_STATUS
     - 4'b0101
     - 16 bits read only, ``[0]`` done, ``[1]`` any fail, ``[8+LANES:2]``
       the fail bits of ring banks 0 to 4, lanes 0 to ``LANES-1``, the FIFO
       and the target library in that order (``[12:2]`` at four lanes).
       The bits above read 0.
   * - BYPASS
     - 4'b1111
     - 1 bit. All other codes select it as well.

Memory BIST
-----------

While the MBIST enable is set, the core is held in reset, takes no pixel and
sends no record, and all memories are driven by the BIST controller at core
speed. At the first ``clk`` edge of the hold ``s_axis_tready`` and
``m_axis_tvalid`` fall and ``m_axis_tdata`` is cleared, one edge before the
core reset begins. The memories switch to their BIST inputs 8 cycles after
the hold begins and back 8 cycles before it ends, always while no memory is
enabled.

The controller sees each update of MBIST_CTRL whole, provided that two
updates are at least two ``clk`` cycles apart. At the rated clocks this
always holds, because an update takes at least four ``tck`` cycles.

A run starts when MBIST_CTRL.start is 1 and has been 0 since the previous run
began, so an enable and a start in one update of the data register work, and a
start left at 1 starts nothing more. A start written with the enable waits
until the memories are in BIST mode. ``rst_n`` also resets the controller's
record of the last start, so a start still at 1 begins a run when the core
reset ends, once the enable has brought the memories into BIST mode again. A
rising clear clears done and fail, and each run start clears the sticky fail
bits of the memories. A run is March C- over all 11 memories at once with a
solid and a checkerboard background, 5,632 access cycles. A lane memory is
written and read on port A and then read on port B. Done and fail cross back
to ``tck``, and MBIST_STATUS holds the fail bits taken when done rose. The
fail bits of a run stay until the next run ends or a clear comes between runs,
so a run that begins at once after another (a queued start, see Requests that
meet) cannot clear them before the TAP has taken them. Done is then high for
one ``clk`` cycle only, and MBIST_STATUS may show the first run's result for
about one ``tck`` cycle or not at all. A tester that queues a run reads the
status after the second run ends. A TAP reset clears enable, start and clear.

The March test overwrites all memories, the target library included, so the
library must be written again after MBIST. Leaving MBIST resets the core, so
ACTIVE_LIB is 0 and PENDING equals CTRL.LIB. To reload half 1 while CTRL.LIB
is 1, CTRL.LIB is first written to 0, which clears PENDING and makes half 1
the shadow half, then the targets are written and CTRL.LIB is set to 1
again.

Clearing the enable re-initializes the core as a core reset does. It sends a
reset record and discards input until a beat with ``s_axis_tuser``.

Resets
======

``hresetn`` is asserted asynchronously and released synchronously to
``hclk`` by the fabric, and acts directly. ``trst_n`` acts directly on the
TAP. ``rst_n`` is sampled on ``clk`` by a two-flop synchronizer, for
assertion and release alike. The core clock domain (the core logic and the
MBIST controller) enters reset at the second rising edge of ``clk`` after
``rst_n`` falls and leaves it at the second rising edge after ``rst_n``
rises. ``rst_n`` must stay low for at least four rising edges of a running
``clk``. Both reset synchronizers then sample it low, and the core reset has
cleared the port registers before ``rst_n`` rises again. A shorter pulse or
a glitch may reset the MBIST controller without the core, or neither, and
the handshake outputs may then rise between edges or a beat be taken twice.
In test mode all reset pins act directly.

``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_n`` falls, two
edges before the logic behind them is reset, so no transfer is ever taken by
logic in reset. This is the only change of the stream outputs that is not at
a ``clk`` edge. A neighbour that samples them at an edge close to the fall
may take either level. A record taken there is whole, because
``m_axis_tdata`` and ``m_axis_tlast`` change only at ``clk`` edges, and a
beat taken there is lost with its pixel. ``m_axis_tdata``, and with it
``m_axis_tlast``, is cleared at the edge after the core reset begins.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - after release
   * - ``rst_n``
     - The core clock domain is reset and the FIFO is emptied, so pixels
       not yet scored and records not yet sent are lost.
       ``s_axis_tready`` and ``m_axis_tvalid`` are 0. The registers keep
       their values. A target write gets ERROR once the core reset has
       reached the register block (see Target library).
     - The core fetches the whole configuration before ``s_axis_tready``
       rises. The first record is a reset record. Input is discarded until a
       beat with ``s_axis_tuser``. ACTIVE_LIB is 0, so PENDING equals
       CTRL.LIB, and the library memory keeps its contents.
   * - ``hresetn``
     - The registers and the handshake return to their reset values, and the
       AHB outputs give OKAY with ``hreadyout`` high. The core goes on with the
       configuration it holds. The held even target word is kept. An odd
       target word whose data phase ``hresetn`` cuts short may or may not
       have been written.
     - The first access is taken in the first cycle. The default
       configuration crosses to the core, ENABLE acts when it arrives, and
       the other fields at the next line start. A swap that the core has
       already latched stands, and CTRL.LIB 0 swaps back at the following
       line start. Target writes wait until the default configuration has
       reached the core, so they see PENDING against the half the next
       line takes. ``hresetn`` alone never makes the core take the last
       snapshot or target pair again. CLAMP and PROTO are held in the core,
       so they read its sticky bits again, and a clear that had not yet
       crossed to the core is lost.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected, and the MBIST
       enable is clear. A running MBIST is aborted.
     - The first ``tck`` edge with ``tms`` low leaves Test-Logic-Reset. If
       MBIST was running, the core re-initializes as after ``rst_n``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - outcome
   * - ring bank, beat write and vector read in one cycle
     - The read goes first. The write waits in a two-entry input buffer.
   * - lane memory, port A and port B on one address in one cycle
     - Never issued by the schedule. A read waits while a write to the same
       word is in flight, and an assertion in the lane fails if the ports
       meet.
   * - FIFO memory, record write and output read in one cycle
     - The write goes first. The read waits a cycle, and the two-entry output
       prefetch hides the wait.
   * - library memory, vector read and target write in one cycle
     - The read goes first. The target write waits and is acknowledged when
       it is done.
   * - TLIB write during a configuration transfer
     - Waits until two ``hclk`` cycles after the acknowledge, then is
       decided.
   * - TLIB write during a pending swap
     - ERROR after any wait for a transfer, nothing changes.
   * - TLIB write while the core is in reset
     - ERROR after the wait state, nothing changes.
   * - register write during a configuration transfer
     - OKAY without wait. A new transfer follows the acknowledge.
   * - configuration change against a line start
     - The order is free. A change that reaches the core before the
       sequencer starts loading the first pixel of a line applies to that
       line, otherwise to the next one. A change meant for a given line
       ends at least 5 ``hclk`` cycles (at the rated
       clocks) before the first beat of that line is sent.
   * - CTRL.LIB written while PENDING is 1
     - Written back to ACTIVE_LIB before the core latches the new half at a
       line start, PENDING clears and no swap happens. After that latch the
       swap happens and the next line start swaps back, with PENDING at 1
       in between. A new half other than ACTIVE_LIB stays pending.
   * - STATUS write of 1 against a new CLAMP or PROTO event
     - The bit reads 0 from the write on. An event that reaches the register
       block after the core has applied the clear sets it again, an earlier
       one is cleared with it.
   * - MBIST start while a run is going
     - Ignored while the run goes on. If start was 0 at any time after the
       run began, a start at 1 begins another run when this one ends, and
       MBIST_STATUS gives the second run's result when it ends.
   * - MBIST clear while a run is going
     - Ignored.
   * - MBIST enabled while pixels flow
     - Pixels in flight and buffered are lost, and records not yet sent are
       lost. After the enable is cleared the core re-initializes as after
       ``rst_n``.
   * - TAP reset during MBIST
     - MBIST is aborted and the core re-initializes as after ``rst_n``.
