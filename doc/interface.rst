========================
Maltase-RECT interface
========================

1 Overview
==========

Maltase-RECT (``maltase_rect``) takes two 8-bit sensor streams on ``clk`` and
returns rectified left and right pixel pairs to the stereo matcher on the same
clock. It is configured over a byte-wide register ring on ``ring_clk`` and
tested through an IEEE 1149.1 port on ``tck``, which also shifts the scan
chains. This document gives everything that can be seen at the ports and in
the registers. The arithmetic that fixes each output pixel is in the
specification (Maltase-RECT specification, section 5), and the reference model
implements it.

2 Ports
=======

Every output is driven by a flip-flop except ``scan_out``, and every input is
registered before use. Port delays count from the mean clock arrival at the
port registers, and minimum delays are 0 ns. In the scan modes every data port
is timed at 22 ns against ``tck``. Inputs are driven by ``sg13g2_buf_4`` and
outputs carry 10 fF. The ports are listed below.

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 6 6 11 11 40

   * - Port
     - Dir
     - Bits
     - Clock
     - Delay (ns)
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Datapath clock, 106 MHz
   * - ``rst_n``
     - in
     - 1
     -
     -
     - Reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 50 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     -
     - Reset of the ring node, active low
   * - ``tck``
     - in
     - 1
     -
     -
     - JTAG and scan clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     -
     -
     - Reset of the TAP, active low
   * - ``sensor_left_pixel``
     - in
     - 8
     - clk
     - 3.5
     - Left pixel
   * - ``sensor_left_valid``, ``_sof``, ``_eol``
     - in
     - 1 each
     - clk
     - 3.5
     - Left beat, start of frame, end of line
   * - ``sensor_right_pixel``
     - in
     - 8
     - clk
     - 3.5
     - Right pixel
   * - ``sensor_right_valid``, ``_sof``, ``_eol``
     - in
     - 1 each
     - clk
     - 3.5
     - Right beat, start of frame, end of line
   * - ``match_pixel``
     - out
     - 16
     - clk
     - 4.7
     - Left pixel in [7:0], right pixel in [15:8]
   * - ``match_sof``, ``match_eol``, ``match_valid``
     - out
     - 1 each
     - clk
     - 4.7
     - Start of frame, end of line, pair valid
   * - ``match_ready``
     - in
     - 1
     - clk
     - 4.7
     - Throttle from the matcher
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - 9
     - Ring byte and packet frame from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - 9
     - Ring byte and packet frame to the next node
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - 22
     - JTAG mode select and data in
   * - ``tdo``, ``tdo_enable``
     - out
     - 1 each
     - tck, falling
     - 22
     - JTAG data out and its output enable
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in both scan modes
   * - ``scan_enable``
     - in
     - 1
     - tck
     - 22
     - Shift when high
   * - ``scan_in``
     - in
     - 8
     - tck
     - 22
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tck
     - 22
     - Scan chain outputs, 0 while ``test_mode`` is low

3 Sensor streams
================

Each eye delivers one pixel per beat, a beat being a ``clk`` cycle with
``sensor_X_valid`` high. The stream has no backpressure. ``sensor_X_sof`` is
high on the first beat of a frame (pixel 0 of row 0) and ``sensor_X_eol`` on
the last beat of each row (pixel 1279). A row has exactly 1280 beats and a
frame has H rows, where H is the frame height latched for that frame. Valid
may be low for any number of cycles inside a row, between rows and between
frames. ``sof``, ``eol`` and the pixel are ignored while valid is low.

The two eyes run independently, except that an output frame starts only on a
pair of start-of-frame beats at most 1279 cycles apart (specification, section
6.1). Malformed rows set the eye's format flag in STATUS, as the table below
gives.

.. list-table:: Format errors
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - ``eol`` before pixel 1279
     - ``format_X`` set, rest of the row undefined, the next beat starts a
       new row
   * - More than 1280 beats without ``eol``
     - ``format_X`` set, beats after pixel 1279 ignored until ``eol``
   * - Rows beyond H in a frame
     - ``format_X`` set, the rows are ignored
   * - Start-of-frame beat inside a row
     - The start-of-frame beat ends a row that has no ``eol``. That row is
       incomplete and sets no format flag.
   * - Beats outside a started frame: before the start-of-frame beat of
       the eye's first pair, in the window of a start-of-frame that goes
       unpaired or whose pair is ignored, and during a BIST run
     - Ignored without a flag. The rows of a window that pairs are checked
       when it pairs.

4 Matcher link
==============

A pair is transferred in every cycle in which ``match_valid`` is high,
whatever the level of ``match_ready``. ``match_pixel[7:0]`` holds the left eye
and ``match_pixel[15:8]`` the right eye. ``match_sof`` is high with the pair of
pixel (0, 0) of an output frame and ``match_eol`` with pixel 1279 of every
row. Both are low whenever ``match_valid`` is low, and ``match_pixel`` is then
undefined. An output frame has H rows of 1280 pairs, or fewer rows if it was
ended by the short-frame rule.

``match_ready`` is a throttle, registered once at the port. The matcher lowers
it to stop the stream. At most eight valid pairs appear on the port from the
cycle in which ``match_ready`` is first low, that cycle included. After
``match_ready`` returns high, the next pair can appear eight cycles later at
the earliest. ``match_ready`` may change in any cycle.

Output row r is issued once input row min(r + 5, H - 1) is complete in both
eyes. With ``match_ready`` high and no input blanking, the pairs of one frame
are back to back, and a frame pair of H rows takes 1280 H cycles plus at most
12,800 cycles of fill, counted from the first start-of-frame of the pair to the
last pair of the output frame.

5 Register ring
===============

5.1 Packets
-----------

The ring carries one byte per ``ring_clk`` cycle. A packet is a run of bytes
with ``ring_in_frame`` high, and packets are separated by at least one idle
byte (frame low). Every byte passes the node with exactly one ring clock of
delay: ``ring_out_data`` and ``ring_out_frame`` are loaded at the edge that
samples ``ring_in_data`` and ``ring_in_frame``, changed where the table below
says so. The packet bytes are as follows.

.. list-table:: Packet bytes
   :header-rows: 1
   :widths: 12 44 44

   * - Byte
     - Content
     - Changed by this node
   * - 0
     - Hop count
     - Not for this node (hop other than 0): forwarded as hop - 1. For this
       node (hop 0): forwarded as 8'hFF.
   * - 1
     - Command, bit 0 = 1 for write, bits 6:1 sent as 0 and ignored
     - Bit 7 set by the executing node as an acknowledge
   * - 2, 3
     - Byte address [15:8], [7:0], bits [1:0] ignored
     - No
   * - 4 to 7
     - Write: data [31:24], [23:16], [15:8], [7:0]. Read: filler.
     - No
   * - 8 to 11
     - Read only: filler
     - No
   * - 12 to 15
     - Read only: filler
     - Replaced by the read data [31:24] to [7:0]

A write packet has 8 bytes and is executed when byte 7 arrives with the frame
still high. A read packet has 16 bytes. A packet cut short does nothing and a
cut read returns nothing, except that a read cut after byte 11 has returned the
data bytes that passed before the cut. Bytes past the packet's length pass
unchanged and do nothing. The acknowledge bit shows that the packet reached the
node it was addressed to, not that it was executed. Packets addressed to this
node may come back to back with one idle byte between them.

A register write takes effect by the edge that samples the next packet's
byte 0. A grid write reaches the grid store within 9 ring cycles of byte 7, and
a grid read samples the grid store after byte 3 arrives. A grid read after a
write to the same word returns the new value. A register read returns the
value at the edge that samples byte 4.

5.2 Register map
----------------

Registers are 32 bits at byte addresses. Addresses outside the map read 0 and
ignore writes. The map is as follows.

.. list-table:: Register map
   :header-rows: 1
   :widths: 17 17 9 15 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - By revision
     - Block identifier: 0x4D520100 in revision A, 0x4D520200 in revision
       B, 0x4D520300 in revision C and 0x4D520400 in revision D (section 5.4,
       Identification)
   * - 0x0004
     - FRAME_HEIGHT
     - RW
     - 800
     - [9:0] rows a frame. A write whose 32-bit data is 0 or above 800 is
       ignored. The value is taken when the next start-of-frame pair forms.
   * - 0x0008
     - STATUS
     - RW1C, RO
     - 0x00000001
     - Flags, see below
   * - 0x000C
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] output frames completed, wraps. Cleared by ``rst_n`` and
       ``ring_rst_n``.
   * - 0x1000 + 4k
     - GRID_LEFT[k]
     - RW
     - undefined
     - k = 0 to 511, {y offset [31:16], x offset [15:0]}, point (i, j) at
       k = 23 j + i
   * - 0x2000 + 4k
     - GRID_RIGHT[k]
     - RW
     - undefined
     - As GRID_LEFT

An output frame counts in FRAME_COUNT after its last pair has left the issue
stage (specification, section 3), and at the latest 8 ring cycles after the
``clk`` edge that drives that pair onto the port. A frame ended by the
short-frame rule counts if any of its rows was issued, and a frame run out
after an overrun counts. A frame stopped by a BIST run or by ``rst_n`` does
not count.

5.3 STATUS
----------

Bits 0 to 8 are sticky. Each is set within 8 ring cycles of its event and
cleared by writing 1 to it. A set event and a clear in the same cycle leave it
set. Bits 9 to 11 are read only and follow their events within 8 ring cycles,
as FRAME_COUNT does (section 5.2). The other bits read 0. The bits are as
follows.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 20 10 62

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - ``grid_lost``
     - RW1C
     - ``rst_n`` or ``ring_rst_n`` is asserted, or a BIST run starts. Held
       set while ``rst_n`` is asserted. A clear whose byte 7 comes before
       the sixth ``ring_clk`` edge after ``rst_n`` rises may not hold, and a
       clear from that edge on holds. While set, no new frame starts.
   * - 1
     - ``unpaired_left``
     - RW1C
     - A left start-of-frame finds no right partner within 1279 cycles,
       whatever ``grid_lost`` and overrun recovery
   * - 2
     - ``unpaired_right``
     - RW1C
     - A right start-of-frame finds no left partner within 1279 cycles,
       whatever ``grid_lost`` and overrun recovery
   * - 3
     - ``overrun``
     - RW1C
     - An input row was dropped because its slot was protected, or a pair
       was ignored because four frames were held (section 8.2 gives when)
   * - 4
     - ``short_frame``
     - RW1C
     - A start-of-frame arrived before its eye had delivered H rows
   * - 5
     - ``format_left``
     - RW1C
     - A left row was malformed (section 3)
   * - 6
     - ``format_right``
     - RW1C
     - A right row was malformed (section 3)
   * - 7
     - ``row_clamp_left``
     - RW1C
     - A left source row fell outside rows r - 4 to r + 5 and was clamped
   * - 8
     - ``row_clamp_right``
     - RW1C
     - A right source row fell outside rows r - 4 to r + 5 and was clamped
   * - 9
     - ``bist_done``
     - RO
     - The last BIST run has finished on all ten macros
   * - 10
     - ``bist_fail``
     - RO
     - A macro failed in the last BIST run
   * - 11
     - ``frame_active``
     - RO
     - A frame has started on a start-of-frame pair and its last pair has
       not yet passed edge 0 (specification, section 3)

The normal start-up is: write FRAME_HEIGHT if a height other than 800 is
needed, write all 368 points of both grids, write 1 to ``grid_lost``, then
start the sensors. The next start-of-frame pair starts the first frame.

5.4 Identification
------------------

The block carries its revision in two places, the ID register of the ring and
the IDCODE register of the TAP, so that a test program and the driver software
can tell the revisions apart. Every revision changes both. The fields are
given below.

.. list-table:: Identification fields
   :header-rows: 1
   :widths: 16 9 27 12 12 12 12

   * - Register
     - Bits
     - Field
     - Revision A
     - Revision B
     - Revision C
     - Revision D
   * - ID (0x0000)
     - [31:16]
     - Block code, ASCII "MR"
     - 0x4D52
     - 0x4D52
     - 0x4D52
     - 0x4D52
   * - ID (0x0000)
     - [15:8]
     - Revision
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - ID (0x0000)
     - [7:0]
     - Reserved, reads 0
     - 0x00
     - 0x00
     - 0x00
     - 0x00
   * - IDCODE
     - [31:28]
     - Version, equal to the revision
     - 4'h1
     - 4'h2
     - 4'h3
     - 4'h4
   * - IDCODE
     - [27:12]
     - Part number
     - 16'hB5EC
     - 16'hB5EC
     - 16'hB5EC
     - 16'hB5EC
   * - IDCODE
     - [11:1]
     - Manufacturer identity
     - 11'h061
     - 11'h061
     - 11'h061
     - 11'h061
   * - IDCODE
     - [0]
     - Fixed 1 of IEEE 1149.1
     - 1
     - 1
     - 1
     - 1

Revision A reads 0x4D520100 and 32'h1B5EC0C3, revision B reads 0x4D520200 and
32'h2B5EC0C3, revision C reads 0x4D520300 and 32'h3B5EC0C3, and revision D
reads 0x4D520400 and 32'h4B5EC0C3. Revisions A and B share every base layer
and differ only in metal. Revision C is a new base revision with every layer
laid out anew, and the chip takes it in revision B's place. Revision D takes
revision C's place in turn. The outline, ports, pins, pin order and supply
taps of revisions C and D are revision B's. The port budgets of the
specification apply to all four revisions, and revisions C and D each have
timing models of their own.

This document gives the behaviour of revision D. Apart from the two
identification values, revisions A to C behave alike, and they depart from
revision D in the cases below, which revision D corrects:

* The start conditions of a frame are judged at each eye's own
  start-of-frame instead of when the pair forms (section 8.2).
* A row that starts between an eye's start-of-frame and the pair, or the row
  of a start-of-frame that goes unpaired, moves that eye's later rows by one
  slot, and a row's drop is decided at its first pixel.
* A row dropped at the first row of a new pair also discards the complete
  frame waiting before it.
* Output frames sent back to back leave two idle cycles between them, so at
  full rate the output falls behind the input until a row is dropped.
* Start-of-frame beats 1279 cycles apart at full rate lose a row.
* Row 0 of a frame that pairs while the previous frame is ended short can be
  computed from stale grid columns.
* An MBIST start requested while ``rst_n`` is asserted runs at the release.
* A row ended early by ``eol`` loses its last part-filled word.
* Beats outside a started frame set ``format_X``, ``unpaired_X`` is not set
  when the other eye's start-of-frame shares the cycle of the superseding
  one, and a grid read soon after a cut read returns 0.

Release 1.4's netlist of revision D, with the same identification values,
departs from this document in one case. After a frame stopped by an overrun
is ended short, it keeps every slot protected until the output runs empty,
so the next frame starts with an overrun and the pair after it is ignored.

6 Test access port
==================

The TAP controller, its states and its TDO timing follow IEEE 1149.1. Its
instructions are IDCODE, MBIST and BYPASS, and it has no boundary-scan
register. TMS and TDI are sampled on the rising edge of ``tck``, and TDO and
``tdo_enable`` change on the falling edge. ``tdo_enable`` is high in Shift-IR
and Shift-DR. The instruction register has 4 bits and captures 4'b0101. The
instructions are listed below.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 20 60

   * - Code
     - Name
     - Data register
   * - 4'b0001
     - IDCODE
     - 32 bits: 32'h1B5EC0C3 in revision A, 32'h2B5EC0C3 in revision B,
       32'h3B5EC0C3 in revision C and 32'h4B5EC0C3 in revision D (section
       5.4, Identification). Selected after Test-Logic-Reset.
   * - 4'b1000
     - MBIST
     - 24 bits, below
   * - 4'b1111
     - BYPASS
     - 1 bit. Every other code also selects BYPASS.

The MBIST data register is shifted LSB first. Capture-DR loads the fields
below, taken from the ``clk`` domain through synchronizers, so a capture shows
the ``clk`` domain's state of two to three ``tck`` cycles before it. Update-DR
with bit 0 set starts a run if none is active, and the other bits are ignored.
The start request is taken at the rising edge of ``tck`` that leaves Update-DR.
``busy`` stays 1 until the start handshake has ended, which needs ``tck``
running. Macros are numbered 0 to 3 for the left banks (index 2 (s mod 2) + (w
mod 2)), 4 to 7 for the right banks, 8 for the left grid store and 9 for the
right.

.. list-table:: MBIST data register
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - 23:14
     - ``done[9:0]``
     - Macro n has finished the last run. The ten bits rise together when
       a run ends, before ``busy`` falls.
   * - 13:4
     - ``fail[9:0]``
     - Macro n failed in the last run (sticky over the run)
   * - 3
     - 0
     -
   * - 2
     - ``any_fail``
     - Some macro failed
   * - 1
     - ``all_done``
     - All ten macros have finished
   * - 0
     - ``busy``
     - A run is active

A run takes about 41,000 ``clk`` cycles. ``done`` and ``fail`` are cleared
when a run starts and by ``rst_n``.

In ``func`` the scan ports are unused and ``scan_out`` is 0. With
``test_mode`` high, ``tck`` clocks every register, ``scan_enable`` high shifts
the eight chains from ``scan_in[n]`` to ``scan_out[n]``, and the memory enables
are held low.

7 Resets at the ports
=====================

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. A beat or byte sampled by the first or second
rising edge after the reset port rises is ignored, and from the third edge on
it is accepted. While a domain is in reset its outputs are idle and it accepts
no transfer. The minimum lengths are 16 ``clk`` cycles for ``rst_n``, 16
``ring_clk`` cycles for ``ring_rst_n`` and 4 ``tck`` cycles for ``trst_n``. The
resets may be asserted alone, together or in any order. ``test_mode`` may
change only while all three are asserted.

8 Conflicts and ordering
========================

The outcome of every case in which two requests meet on one address or
resource is given below. Where the order is free, both outcomes are allowed and
a testbench must accept either.

8.1 Grid store
--------------

.. list-table:: Grid store
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring access and spline read in the same cycle
     - The ring access goes first and the spline read waits one cycle. No
       ring write is lost, and a spline read of the same word returns the new
       value.
   * - Ring grid write during a vertical pass
     - Rows whose vertical pass starts after the write use the new value. The
       one row whose pass the write meets may use the old or the new value
       for that point (order free).
   * - Grid update between frames
     - A write that reaches the grid store before the start-of-frame pair
       forms applies to the whole frame. A write that lands after the pair
       forms applies from some row of that frame on (order free between row 0
       and the row after the write).
   * - Ring grid access while ``rst_n`` is asserted, or whose byte 7 (write)
       or byte 3 (read) comes before the sixth ``ring_clk`` edge after
       ``rst_n`` rises
     - May not be performed, and is not performed while ``rst_n`` is
       asserted. A read returns undefined data, and so does a read whose
       byte 3 came before the assertion and whose data bytes pass during
       it. ``grid_lost`` is set by the reset.
   * - Ring grid access during a BIST run
     - Not performed. A read returns undefined data. ``grid_lost`` is set by
       the run.

8.2 Frames and rows
-------------------

.. list-table:: Frames and rows
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - FRAME_HEIGHT written during a frame
     - The register changes at once and reads back the new value. The running
       frame keeps its latched height. A pair that forms more than 9 ring
       cycles after byte 7 uses the new value, and a pair that forms within
       that time may use either (order free). Rows that an eye delivers
       before the pair are checked for the rows-beyond-H format error against
       the value current at their start.
   * - Start-of-frame beats 1279 cycles apart or less
     - A pair. A frame starts if ``grid_lost`` is clear, no BIST run is
       active and no overrun recovery is under way. A pair that forms more
       than 9 ring cycles after byte 7 of the write that clears ``grid_lost``
       can start a frame, and one that forms within that time may or may not
       (order free).
   * - Start-of-frame beats 1280 cycles apart or more
     - The first is unpaired and sets ``unpaired_X``. The second opens its own
       window and may pair with a later beat of the other eye. The rows of an
       unpaired window are never read (specification, section 6.1).
   * - Second start-of-frame on one eye inside its own open window
     - The first is unpaired and sets ``unpaired_X``. The second opens a new
       window. Start-of-frame beats of both eyes in one cycle pair with each
       other, and a window still open is then unpaired and sets
       ``unpaired_X``.
   * - Pair while the previous output frame is still issued
     - The new frame's input rows are written, and its output starts after the
       previous output frame has been issued in full. Up to four paired frames
       are held, the one being output included. A pair that finds four is
       ignored and sets ``overrun``, the frames already paired are not
       affected, and pairs are ignored until the frame being output ends.
   * - Pair while ``grid_lost`` is set or a BIST run is active
     - Ignored, without a flag. The windows' rows are never read.
   * - Input row whose slot is protected (the specification, section 6.4)
       two cycles after its first pixel
     - Dropped, ``overrun`` set. A row dropped while its eye's window is
       open sets ``overrun`` when the window's frame starts, and nothing
       if the window closes unpaired or its pair is ignored. The frame
       writes no more rows in either eye, but its rows still count as
       complete at their ``eol``, so the output frame runs to its end
       with all its rows, ``sof`` and ``eol``. Its rows are still
       checked for format errors. Pixel values of the rows that start
       after the overrun are undefined. Pairs that form before that
       output frame ends are ignored, and the first pair after it starts
       normally. The frame ends for this rule when its last pixel but
       one leaves the issue stage, which under a stall can precede its
       last pair on the port.
   * - Input row first pixel and the move of the read window within 8 cycles
       of each other
     - The row is written or dropped (order free). If dropped, the overrun
       rule above applies.
   * - Start-of-frame before the eye has delivered H rows
     - ``short_frame`` set, once a frame. If the frame is being output, its
       output ends after the row being issued, whose last pair carries
       ``eol``, and no ``sof`` or other marker closes it. The row being issued
       is the one that the issue stage (specification, section 3) has taken
       by the second ``clk`` edge after the start-of-frame beat. A frame ended
       before any of its rows was issued, waiting or not, has no output frame
       and does not count in FRAME_COUNT. The frame writes no more rows, and
       the beat opens its eye's window and counts for pairing as usual.
   * - Input port A and read port B on one slot
     - Never. The read window and the drop rule keep them apart, and taps
       outside the image are not read.

8.3 Memory BIST
---------------

.. list-table:: Memory BIST
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - BIST started during a frame
     - Input writes and issue stop at once. Pairs already past the
       source-position register leave the port, then ``match_valid`` stays
       low. The output frame is not completed and does not count in
       FRAME_COUNT. ``grid_lost`` is set.
   * - Sensor beats during a BIST run
     - Ignored.
   * - BIST start while a run is active
     - Ignored.
   * - BIST start while ``rst_n`` is asserted
     - Discarded, and no run follows the release. ``busy`` stays 0, except
       after an Update-DR within three ``tck`` cycles of the assertion:
       ``busy`` then reads 1 until the TAP has seen the reset and withdrawn
       the request, which needs ``tck`` running.
   * - ``rst_n`` during a run
     - The run stops, ``done`` and ``fail`` are cleared and ``grid_lost`` is
       set.
   * - ``trst_n`` during a run
     - The run continues and its results stay readable.
   * - MBIST data register captured during a run
     - ``busy`` is 1, ``fail`` shows the failures found so far, and the ten
       ``done`` bits rise together when the run ends.

8.4 Resets and the ports
------------------------

.. list-table:: Ports in and after reset
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Sensor beats while ``rst_n`` is asserted or at the first two edges
       after it rises
     - Ignored. From the third edge a start-of-frame beat opens a window and
       can form a pair.
   * - ``rst_n`` between the two eyes' start-of-frame beats
     - The beat before the reset is forgotten without a flag, and its rows
       are never read.
   * - ``match_ready`` while ``rst_n`` is asserted
     - Ignored. The ready register resets to 0, so nothing issues until
       ``match_ready`` is sampled high at the third edge or later.
   * - Matcher outputs during ``rst_n``
     - ``match_valid``, ``match_sof`` and ``match_eol`` are low. A frame in
       progress is abandoned and does not count.
   * - Ring bytes while ``ring_rst_n`` is asserted or at the first two edges
       after it rises
     - Not forwarded, ``ring_out_frame`` low. Packets passing the node are
       lost.
   * - Ring packet already under way at the third edge after ``ring_rst_n``
       rises
     - Dropped whole, so the rest of a packet is never taken for a new one.
       The node forwards and decodes nothing until a byte with the frame low
       has passed. A packet whose byte 0 arrives at the third edge after an
       idle byte is taken whole.
   * - Ring registers after ``ring_rst_n``
     - Reset values: FRAME_HEIGHT 800, STATUS 0x001 in bits 0 to 8,
       FRAME_COUNT 0. STATUS bits 9 to 11 show the ``clk`` domain again
       within 4 ring cycles after ``ring_rst_n`` rises. A frame in progress
       completes with its latched height. A pair that forms more than 3
       ``clk`` cycles after ``ring_rst_n`` is asserted is ignored until
       ``grid_lost`` is cleared, and one that forms within them may start.
       An event in the first 3 ring cycles after ``ring_rst_n`` rises may
       not set its flag or count in FRAME_COUNT.
   * - Ring registers after ``rst_n`` alone
     - FRAME_HEIGHT and the STATUS flags are kept, ``grid_lost`` is set,
       FRAME_COUNT is cleared and ``bist_done``, ``bist_fail`` and
       ``frame_active`` read 0. A flag whose event comes less than 5 ``clk``
       cycles before ``rst_n`` is asserted may be lost.
   * - TMS and TDI while ``trst_n`` is asserted or at the first two edges
       after it rises
     - Ignored. The TAP stays in Test-Logic-Reset and ``tdo_enable`` is low.
   * - STATUS flag set and cleared in the same cycle
     - Stays set.
