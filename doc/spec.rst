===========================
Maltase-RECT specification
===========================

1 Design
========

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It takes the
left and right 1280 x 800, 8-bit monochrome sensor streams, resamples each
through its own calibration grid and hands the rectified pixels to the stereo
matcher as aligned left and right pairs, one pair a cycle. It is one flat
hardened level, ``maltase_rect``, in IHP SG13G2 at 106 MHz, with eight
1024 x 32 two-port SRAMs for the line buffers, two 512 x 32 single-port SRAMs
for the grids and about 31,000 standard-cell instances (estimate).

Each eye has a grid store, a spline unit, a line buffer, a tap crossbar and a
bilinear filter. The spline unit expands the 23 x 16 point grid by Catmull-Rom
interpolation into one source position per output pixel. The line buffer keeps
the last twelve input rows, and the filter interpolates the four pixels around
the source position. Both eyes run in lockstep on one output raster, so one
issue controller serves both and one output aligner drives the matcher link.
A byte-wide register ring on its own clock sets the frame height, loads the
grids and reads status. Memory BIST and an IEEE 1149.1 test access port run the
SRAM tests, and every functional register is on a scan chain.

A full frame pair of 800 rows takes 1,024,000 cycles plus at most 12,800
cycles of fill, which supports 90 frames/s. Ports, protocols and registers are
specified in the interface document (Maltase-RECT interface), which is written
to be verified from.

Positions are given in pixels and rows. Grid offsets are in units of 1/64
pixel. Source positions leave the spline unit in units of 2^-WB pixel, where WB
is the parameter ``WEIGHT_BITS``. Times are in clk cycles unless another clock
is named, and floorplan coordinates are in um from the die's south-west corner.

2 Units
=======

Each unit below is one module. SRAMs, clock gates, clock muxes and
synchronizers sit behind wrappers of their own.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Instances
     - Function
   * - sensor input
     - ``u_input_left``, ``u_input_right``
     - Input registers, row and column counters, packing of four pixels a
       word, line-buffer write port, dropped rows, format errors
   * - line buffer
     - ``u_line_left``, ``u_line_right``
     - Four two-port banks, tap address, read registers at the macro pins
   * - grid store
     - ``u_grid_left``, ``u_grid_right``
     - One single-port SRAM, ring accesses ahead of spline reads
   * - spline unit
     - ``u_spline_left``, ``u_spline_right``
     - Vertical pass once per output row into a double-buffered column store,
       horizontal pass per pixel, clamps to the image and to the row window
   * - issue control
     - ``u_issue``
     - Frame pairing, frame height per frame, output raster, row pacing,
       ``match_ready`` throttle
   * - tap filter
     - ``u_filter_left``, ``u_filter_right``
     - Tap crossbar and bilinear filter with WB-bit weights
   * - output aligner
     - ``u_output``
     - Joins both eyes, output registers, ``match_*`` link
   * - ring node
     - ``u_ring``
     - Ring protocol on ``ring_clk``, register file, crossings to ``clk``
   * - memory BIST
     - ``u_mbist``
     - March C- on all ten macros on ``clk``, one comparator per macro
   * - test access port
     - ``u_tap``
     - IEEE 1149.1 controller with BYPASS, IDCODE and the MBIST data register
   * - clock and reset
     - ``u_clocks``
     - Test clock muxes and reset synchronizers

``WEIGHT_BITS`` is the one sizing parameter. It sets the fractional bits of the
source position and of the bilinear weights, and the spline's internal widths
follow it. The plan started from 6 and accepted 5 to 7 after trial synthesis.
The full design synthesized to 32,869 instances at 5, 34,299 at 6 and 36,133
at 7 (Yosys, slow Liberty, macros counted, before scan), so ``WEIGHT_BITS`` is
set to 5, the value nearest the planned 31,000. Throughput and latency do not
depend on it. The widths that depend on it are listed below.

.. list-table:: Widths that follow WEIGHT_BITS
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Bits
     - WB = 5
   * - Spline column value C, signed, WB fractional bits
     - 11 + WB
     - 16
   * - Spline offset S, signed, WB fractional bits
     - 11 + WB
     - 16
   * - Source column after clamping, unsigned (``src_x``)
     - 11 + WB
     - 16
   * - Row fraction ``src_fy``, horizontal fraction ax
     - WB
     - 5
   * - Bilinear weight, product of two 1-D weights
     - 2 WB + 1
     - 11

3 Pipeline and latency
======================

Latency is counted from edge 0, the source-position register in each spline
unit, to the matcher port. The issue and spline stages before edge 0 stall on
one enable, which is high when the registered ``match_ready`` is high and the
row-pacing condition of section 6 is met. The stages after edge 0 never stall,
and ``match_valid`` is high for every pair that reaches the port. The registers
after edge 0 are listed below.

.. list-table:: Pipeline registers
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Register
     - Place
   * - 0
     - Source position, both eyes (``src_x``, ``src_fy``, ``src_slot0``,
       ``src_y_last``, ``src_sof``, ``src_eol``, ``src_valid``)
     - Spline units, at the inside corner
   * - 1
     - Four bank addresses, bank read enables, tap selects, four weights
     - Inside corner
   * - 2
     - Port B of each SRAM captures its address
     - At each macro
   * - 3
     - Read data registers, 32 bits a bank
     - At each macro's pin edge
   * - 4
     - Crossbar output, four taps an eye
     - Inside corner
   * - 5
     - Bilinear result
     - Inside corner
   * - 6
     - Output register, both eyes, with ``match_sof``, ``match_eol`` and
       ``match_valid``
     - South edge, below the corner

A source position loaded at edge 0 passes six more registers, so its pair is
driven on the port in the seventh cycle after edge 0 and sampled by the matcher
at the seventh edge. This is the specification's limit of seven cycles.

The skid follows from the same count. The matcher drives ``match_ready`` low
in some cycle c. The port register captures it at the end of cycle c, so the
issue enable is low in cycle c + 1 and the last source position is loaded at
the end of cycle c. That position reaches the port in cycle c + 7, and the
pairs on the port in cycles c to c + 7 make eight, which is exactly the
matcher's skid. No stage can be added after edge 0 without removing another,
so each long trip of section 9.4 must fit in one cycle.

4 Line buffer
=============

Each eye's line buffer is a circular buffer of twelve row slots in four banks
of ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. Port A writes and port B reads. The
slot of an input row is its row number modulo 12, counted on across frames, so
each eye keeps a running slot counter. Four pixels share one 32-bit word, with
pixel x in byte lane x mod 4 (lane 0 in bits 7:0). The mapping of pixel x of
the row in slot s is as follows.

.. list-table:: Line-buffer mapping
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - Word
     - w = x div 4, 0 to 319
   * - Bank
     - (s mod 2, w mod 2), index 2 (s mod 2) + (w mod 2)
   * - Address
     - (s div 2) x 160 + (w div 2)
   * - Highest address
     - 5 x 160 + 159 = 959
   * - Write
     - One word on port A when lane 3 arrives, so every fourth input pixel

The four bilinear taps (x0, y0), (x0 + 1, y0), (x0, y0 + 1) and
(x0 + 1, y0 + 1) lie in words w and w + 1 of rows y0 and y0 + 1. The two words
have opposite parity. The two rows are consecutive, and because twelve is even
their slots have opposite parity across the wrap as well. The four words
therefore fall in four different banks, and away from the image edges every
bank is read once on port B for every output pixel. Both words are read even when both taps of a row lie in
word w, and the crossbar picks the lanes.

Two tap sets would leave the image. At the right edge w = 319 the word w + 1
does not exist, but x0 + 1 is then either in word 319 or substituted, so the
bank of word w + 1 is not enabled. When y0 is the last row of the window (the
frame's last row or row r + 5, section 5.4) the second row's two banks are not
enabled. In both cases the substituted taps carry zero weight, and the
crossbar repeats the taps inside the image. No read leaves the image, no
address above 959 is driven, and no read meets a slot being written.

The macro has no read-write conflict logic. The read window of section 6.4
keeps port B off every slot that port A writes, and an assertion in the RTL
checks it in every simulation.

5 Grid and spline arithmetic
============================

5.1 Grid layout
---------------

Each eye's grid has 23 x 16 points at 64-pixel spacing. Point (i, j), with i
from 0 to 22 and j from 0 to 15, lies at pixel (64 i - 64, 64 j - 64), so there are points beyond every
image edge to give the cubic its neighbours there. The point is stored at word 23 j + i of the grid store
as {y offset [31:16], x offset [15:0]}, both signed 16-bit with six fractional
bits (plus or minus 512 pixels). Words 368 to 511 are not read by the spline.

5.2 Weights
-----------

The Catmull-Rom weights are exact integers scaled by 2^19, for a fraction f of
0 to 63 in units of 1/64:

::

    W0(f) =   -f^3 + 128 f^2 - 4096 f
    W1(f) =  3 f^3 - 320 f^2 + 524288
    W2(f) = -3 f^3 + 256 f^2 + 4096 f
    W3(f) =    f^3 -  64 f^2

Their sum is 2^19 for every f, and W(0) is (0, 2^19, 0, 0), so the grid values
are reproduced exactly at grid points. The weights also reproduce any linear
ramp of grid offsets, because W1 + 2 W2 + 3 W3 = 2^19 + 2^13 f.

5.3 Vertical and horizontal passes
----------------------------------

For output pixel (X, r) the grid cell is kx = X >> 6, fx = X & 63,
ky = r >> 6 and fy = r & 63. Each eye computes each component c (x or y) with
the same arithmetic. ``floor`` rounds toward minus infinity, as an arithmetic
right shift does.

::

    vertical, once per output row, for i = 0 to 22:
        V_i = W0(fy) G(i, ky) + W1(fy) G(i, ky+1) + W2(fy) G(i, ky+2) + W3(fy) G(i, ky+3)
        C_i = floor((V_i + 2^(24-WB)) / 2^(25-WB))

    horizontal, once per pixel:
        S = floor((W0(fx) C_kx + W1(fx) C_kx+1 + W2(fx) C_kx+2 + W3(fx) C_kx+3 + 2^18) / 2^19)

C and S carry WB fractional bits. The vertical pass reads 92 grid words per
eye, 23 columns of four rows, during the output row before the one that uses
them, and writes one half of the double-buffered column store. Any exact method
is allowed for the horizontal pass, for example forward differences on the
integer cubic.

5.4 Source position and clamps
------------------------------

The source position in units of 2^-WB pixel is sx = X 2^WB + S_x and
sy = r 2^WB + S_y. The clamps and the status flag are:

::

    row_clamp_E  when  sy < (r - 4) 2^WB  or  sy > (r + 5) 2^WB
    ylo = max(0, r - 4)            yhi = min(H - 1, r + 5)
    sx  = clamp(sx, 0, 1279 2^WB)  sy  = clamp(sy, ylo 2^WB, yhi 2^WB)

Source columns are clamped to the image without a flag. The source rows from
r - 4 to r + 5 form the row window that section 6 keeps present in the line
buffer.

5.5 Taps and bilinear filter
----------------------------

With x0 = sx >> WB, ax = sx mod 2^WB, y0 = sy >> WB and ay = sy mod 2^WB, the
taps are P00 = I(x0, y0), P01 = I(x1, y0), P10 = I(x0, y1) and
P11 = I(x1, y1), where I(x, y) is pixel x of input row y of the frame. x1 is
x0 + 1 unless x0 = 1279, and y1 is y0 + 1 unless y0 = yhi. The substituted
taps have zero weight because ax or ay is then 0. The output pixel is:

::

    out = floor((P00 (2^WB - ax)(2^WB - ay) + P01 ax (2^WB - ay)
               + P10 (2^WB - ax) ay + P11 ax ay + 2^(2WB-1)) / 2^(2WB))

5.6 Overshoot and legal offsets
-------------------------------

Catmull-Rom overshoots by up to 1.25 times in each pass. Neighbours at -a, +a,
+a, -a give 1.25 a half-way between the middle two, and a grid with that
pattern in both directions gives 1.5625 a. At the largest grid offset of 512
pixels this is 800 pixels, so C and S carry one more integer bit than the grid
(11 + WB bits) and are clamped only at the output.

A vertical offset is legal while the interpolated source row stays inside the
row window. Offsets within plus or minus 2.5 rows are legal whatever their
neighbours, because 1.5625 x 2.5 = 3.9 rows is inside the window of four rows
above. Larger offsets are legal only where the neighbours keep the overshoot
inside the window. An illegal source row is clamped and sets
``row_clamp_left`` or ``row_clamp_right`` in STATUS.

5.7 Reference model
-------------------

The reference model (``model/rect_model.py``) implements this section bit for
bit for WB of 5, 6 and 7, and writes test cases as hex files for the
testbench. Its checks (``model/test_rect_model.py``) confirm that the integer
weights are the Catmull-Rom basis scaled by 2^19 and sum to 2^19, that both
passes round to nearest, that an identity grid returns the input image, that
whole-pixel and half-pixel shifts shift it with the clamps at the image and
window edges, that a linear ramp of offsets is reproduced exactly at grid
points and within one least significant bit between them, and that the
overshoot stays within 1.5625 times the grid amplitude. A run with one weight
off by one must fail them.

6 Frames and row pacing
=======================

6.1 Frame pairing
-----------------

An eye's start-of-frame beat opens a window of 1280 cycles. A pair forms when
the other eye's start-of-frame arrives within it, that is when the two beats
are at most 1279 cycles apart. An output frame starts on the pair if
``grid_lost`` is clear, no BIST run is active and the block is not recovering
from an overrun (section 6.5). The frame height H is latched from
FRAME_HEIGHT when the pair forms and holds for the whole frame, and each eye's
slot base is its running slot counter at its own start-of-frame. The rows
that an eye delivers while its window is open are written from that base,
as they would be in the frame. A start-of-frame with no partner in its window
sets ``unpaired_left`` or ``unpaired_right``, and the window's slots are
given back, so its rows are never read and the eye's next window starts
from the same base.

6.2 Input rows
--------------

Input row y (0 to H - 1) of an eye goes to slot (base + y) mod 12 as section 4
describes. Every row of an open window or of a paired frame takes the next
slot, whether it is written or not. A row is complete at its end-of-line
beat, and a start-of-frame beat ends a row that has no end-of-line. Rows beyond H, pixels
beyond the 1280th and an end-of-line before pixel 1279 set the eye's format
flag, and the rest of a short row is undefined.

6.3 Output rows
---------------

Output row r (0 to H - 1) is issued once input row min(r + 5, H - 1) is
complete in both eyes and row r - 1 has been issued. The rows of a frame issue
back to back, pixel 0 of row r + 1 in the cycle after pixel 1279 of row r,
whenever ready and data allow. An output frame starts only after the previous
one has been issued in full, so with no blanking the input of frame F + 1 runs
while the last six rows of frame F are still being issued.

6.4 Read window
---------------

Each eye's written rows take consecutive slots. The slots from the oldest row
that the output can still read up to the newest written row are protected.
The oldest readable row is max(0, r - 4) of the output row r whose first pixel
has left the issue stage most recently, and it moves on only when the next
row's first pixel leaves it, so reads still held in front of edge 0 by a stall
stay covered. When no output frame is being issued or waits, no slot is
protected. An input row is checked two cycles after its first pixel is
registered, or at its end-of-line if it is shorter. If its slot is then
protected, it is dropped, not written, and sets ``overrun``, and
its first word is otherwise written two cycles after the check. While output
row r is issued, input rows r + 6 and r + 7 can be written, and row r + 8
would take the slot of row r - 4. The block therefore tolerates matcher
stalls and skew between the eyes of 1,280 cycles together (one row, plus any
blanking). A frame stopped by an overrun leaves its later rows unwritten, so
its slot counter can run more than twelve rows ahead of the output. While
such a frame waits, and while it is issued until its row H - 7 has begun,
every slot is protected. Once it is ended early (section 6.6), whether it
waits or is being issued, only the slots that the output can still read are
protected. They run from the oldest readable row to the last row of the
frames ahead of it, or to the last row that the row in the issue stage reads,
until the next frame's first pixel leaves the issue stage or the output runs
empty. Frames of a few rows can pair faster
than they are issued, so up to four paired frames, the one being output
included, are held with their own slot bases and heights. A pair that finds
four is ignored and sets ``overrun``, the frames already paired are not
affected, and pairs are ignored until the frame being output ends.

6.5 Overrun
-----------

After a dropped row (section 6.4) the current frame writes no more rows in
either eye. Its later rows still count as complete at their end-of-line, so
the output frame runs to its end with every row and pixel present. Its rows
are still checked for format errors. The pixel values of rows that start
after the overrun are undefined. Frames paired before it are not affected,
and a waiting frame that overruns runs out in its turn. A row dropped while
its eye's window is open counts against the frame that the window starts,
and sets ``overrun`` when that frame starts. A window that closes unpaired,
or whose pair is ignored, sets nothing. Start-of-frame pairs that form
before the overrunning frame's output frame ends are ignored, and the first
pair after it starts a frame normally. For this rule the output frame ends
when its last pixel but one leaves the issue stage, which under a matcher
stall can come before its last pair reaches the port. One overrun therefore
costs at most the rest of the frame and the next frame.

6.6 Short frames
----------------

A start-of-frame on either eye before that eye has delivered H rows of the
current frame ends that frame and sets ``short_frame``, once a frame. If the
frame is being output, no row after the one being issued is issued. The row
being issued is the one that the issue stage has taken by the second clk edge
after the start-of-frame beat. A frame ended before any of its rows was
issued, waiting or not, has no output frame and does not count in
FRAME_COUNT, and a waiting frame ended short leaves the queue when it
reaches its head. The frame writes no more rows, and the start-of-frame
opens its eye's window and counts for pairing as usual.

6.7 Grid updates
----------------

The vertical pass of row 0 starts only after the frame's pair has formed and
the previous frame's last output row has begun. A grid write that completes
before the pair forms therefore applies to the whole frame. A write that lands
during a frame applies to the rows whose vertical pass starts after it, and may
apply in part to the row whose pass it meets.

6.8 Fill and throughput
-----------------------

Output row 0 waits for input row 5 in both eyes, six rows or 7,680 cycles. The
vertical pass of row 0 (92 reads) runs inside that time, and the pipeline adds
the issue stages and the seven cycles after edge 0. Skew between the eyes adds
at most 1,279 cycles. The fill derivation is shown below.

.. list-table:: Fill of one frame pair
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cycles
   * - Six input rows before output row 0
     - 7,680
   * - Issue stages and latency after edge 0
     - under 50
   * - Skew between the eyes' start-of-frame, worst case
     - 1,279
   * - Total, worst case
     - under 9,010
   * - Specification's limit
     - 12,800

After the fill, rows are issued as they arrive, so a frame pair of H rows with
``match_ready`` held high takes 1280 H cycles plus the fill. At 800 rows that is
at most 1,036,800 cycles or 9.78 ms, 102 frames/s without blanking.

7 Clocks and modes
==================

The three clocks are mutually asynchronous. Every crossing uses a synchronizer
wrapper, or a handshake behind one, and is constrained with a maximum delay of
9.4 ns. The clocks are listed below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk``
     - 9.434 ns (106 MHz)
     - 0.283 ns
     - Datapath, grid stores, BIST
   * - ``ring_clk``
     - 20 ns (50 MHz)
     - 0.6 ns
     - Ring node and register file
   * - ``tck``
     - 50 ns (20 MHz)
     - 1.5 ns
     - TAP, and every register in the scan modes

Hold uncertainty is 0.05 ns on every clock. The block has three modes, set by
``test_mode`` and ``scan_enable``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 18 14 16 52

   * - Mode
     - test_mode
     - scan_enable
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``ring_clk`` and ``tck`` as above, BIST on ``clk``
   * - ``scan_shift``
     - 1
     - 1
     - ``tck`` reaches every register through the test clock muxes
   * - ``scan_capture``
     - 1
     - either
     - ``tck``, capture through the functional logic

``test_mode`` is static. It may change only while all three resets are
asserted.

The ring node passes every byte with one ring clock of delay. A grid access
crosses to ``clk`` and must be complete before the ring needs it. The budget
below assumes a two-flop synchronizer in each direction.

.. list-table:: Grid access across the ring crossing
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Request synchronized into ``clk``
     - up to 3 clk cycles, 28 ns
   * - Grid store access, data registered
     - 2 clk cycles, 19 ns
   * - Read data synchronized into ``ring_clk``
     - up to 3 ring cycles, 60 ns
   * - Total for a read
     - about 110 ns
   * - Available, byte 3 to byte 12 of a read packet
     - 9 ring cycles, 180 ns

The vertical pass needs 92 grid reads a row. Back-to-back write packets to this
node take at most one grid cycle every 9 ring cycles, about 68 cycles in an
output row of 1,280, so the pass always finds its cycles.

8 Resets
========

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop synchronizer. The released reset reaches the logic
on the second rising edge of its clock after the port rises, and an input beat
is accepted from the third edge on. In ``test_mode`` the synchronizers are
bypassed and each port reset drives its domain directly. While a domain is in
reset its outputs are idle (``match_valid``, ``match_sof`` and ``match_eol``
low, ``ring_out_frame`` low, ``tdo_enable`` low) and it accepts no transfer.
Each reset's minimum length and its effect when asserted alone are listed
below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 13 17 70

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 16 clk cycles
     - Clears the whole ``clk`` domain: inputs, issue, spline, line-buffer
       addressing, filters, output and BIST. The line-buffer contents are
       refilled by the next frame pair. Because the assertion can fall inside
       an SRAM access, the grid contents count as lost and ``grid_lost`` is
       set within 8 ring cycles. The ring node holds ``grid_lost`` set and
       takes no grid access until it sees the ``clk`` domain out of reset, by
       the sixth ``ring_clk`` edge after ``rst_n`` rises (Maltase-RECT
       interface, section 8.1). FRAME_HEIGHT and the other ring registers are
       kept.
   * - ``ring_rst_n``
     - 16 ring_clk cycles
     - Clears the ring node and register file to their reset values
       (FRAME_HEIGHT = 800, STATUS = ``grid_lost``). A grid access in flight
       may be lost, which ``grid_lost`` records. A frame in progress completes
       with its latched height.
   * - ``trst_n``
     - 4 tck cycles
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. A BIST run
       already started continues, and its results stay readable.

The lengths cover the crossings that each reset must reach. 16 clk cycles are
151 ns, more than seven ring cycles, so the ring domain sees a ``rst_n`` pulse
through its synchronizer and sets ``grid_lost``. 16 ring cycles are 320 ns, or
34 clk cycles, long enough for the ``clk`` side to take the restored
FRAME_HEIGHT and ``grid_lost``. 4 tck cycles are 200 ns, or 21 clk cycles, so a
BIST start request in flight has either crossed or been discarded. The
pipelines themselves clear at the asynchronous assertion.

``grid_lost`` blocks new frames. It is set by ``rst_n``, by ``ring_rst_n``
(its reset value) and by the start of a BIST run, and software clears it by
writing both grids and then writing 1 to it. An output frame already started
completes.

9 Floorplan and clocking
========================

9.1 Outline
-----------

The outline is an L, the bounding box at 1.6:1 with its north-east 35% notched
out for the D-PHY receivers and the CSI-2 controller, which must sit at the
chip edge. It is sized for 53% utilization over the L, with the cell area
estimated before synthesis. The derivation is as follows.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Eight 2P 1024 x 32 macros, 685.49 x 385.37 um each
     - 2.113 mm2
   * - Two 1P 512 x 32 macros, 416.64 x 191.34 um each
     - 0.159 mm2
   * - Standard cells, about 31,000 instances (estimate)
     - 0.75 mm2
   * - Total
     - 3.02 mm2
   * - L at 53%
     - 5.70 mm2
   * - Bounding box, L / 0.65
     - 8.77 mm2
   * - Bounding box at 1.6:1
     - 3746 x 2341 um
   * - Notch from x = 1521, y = 961, 2225 x 1380 um
     - 3.07 mm2 (35.0%)

The west leg is 1521 um wide and the south leg 961 um high, and the corner
square between them is 1521 x 961 um. The notch is a hard placement blockage
and a routing obstruction on every layer.

At RTL freeze the outline was set again from the measured cell area, 783,000
um2 of placed cells with ties, scan and repair. The outline at freeze is
3781 x 2363 um with the notch from (1521, 961), a bounding box of
8,935,000 um2, and the placed design fills 52.8% of the L.

9.2 Macros
----------

Every macro is unrotated, R0 or MX, so its Metal4 supply pins stay vertical.
The left eye's banks fill the west leg in two facing rows of two, pin edges
toward a channel of 250 um that drains south through a 130 um gap between the
two lower macros. The right eye's banks form one row along the south edge,
pins up, under a logic band of about 560 um. The places are listed below.

.. list-table:: Macro places
   :header-rows: 1
   :widths: 30 50 20

   * - Macros
     - Place
     - Orientation
   * - Left banks 0 and 1
     - West leg, lower row, x 10 to 695 and 825 to 1511, y from 971
     - MX, pins up
   * - Left banks 2 and 3
     - West leg, upper row, same columns, across a 250 um channel
     - R0, pins down
   * - Right banks 0 to 3
     - South edge, y from 10, x from 969 to 3771, 20 um gaps
     - MX, pins up
   * - Grid stores
     - Corner square, west half
     - R0

The corner square holds the spline units, issue control, crossbars, filters
and output aligner toward the inside corner, and the ring node, TAP and BIST
sequencer toward its west edge. The west channel and the south band hold the
read registers, the write logic and the BIST comparators.

9.3 Pins
--------

The sensor inputs enter on the notch's two inner edges, the left eye on the
vertical edge and the right eye on the horizontal edge. The matcher link leaves
on the south edge from x = 560, where ``rst_n`` also enters. ``clk`` enters
on the south edge at x = 953, the free point nearest the inside corner just
west of the right banks, where the root of its tree stands. The ring, JTAG,
scan, test-mode and the other clock and reset ports are on the corner
square's west edge (44 pins).

9.4 Timing budgets
------------------

The SRAM read (edge 2 to edge 3) is the tightest path of the block. Its budget
at the slow corner (1.08 V, 125 C) is derived below. The access time is the
kit's slow table at a clock slew of about 0.2 ns and a light load.

.. list-table:: SRAM read budget, slow corner
   :header-rows: 1
   :widths: 65 35

   * - Item
     - ns
   * - Period
     - 9.434
   * - Setup uncertainty, 3%
     - -0.283
   * - Port B access
     - -7.47
   * - 5% OCV on the access
     - -0.37
   * - Read register setup
     - -0.19
   * - Pin-to-register wire, skew on the shared branch
     - -0.10
   * - Slack
     - about 1.0

The read registers therefore sit at the macro pins and share one clock branch
with their macro. The macros are clocked with the registers, within the skew
limit, and at most 0.2 ns of deliberate offset is allowed.

The trip from the read registers to the crossbar (edge 3 to edge 4) is the
longest wire of the block, about 2.2 mm from the far right bank to the inside
corner. It takes about 3 ns of the 9.15 ns available and needs buffering on
Metal5 but no extra stage.

The macros' input hold at the slow corner is up to 1.09 ns at the clock slews
of the tree, against less than 0.5 ns of clock-to-output and wire on a short
path. The short paths into port A and into the BIST pins, about 1,200 macro
input pins, are therefore given delay cells, which are counted in the area.
Port B addresses come from the inside corner and their wire covers most of the
hold.

Sign-off leaves the margins below in every mode and at every corner, with
extracted parasitics and 5% OCV, so that a later change to the grid or to the
placement of clock buffers does not reopen timing.

.. list-table:: Timing margins at sign-off
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Least slack
   * - Setup
     - +0.05 ns
   * - Hold
     - +0.02 ns

9.5 Clock trees
---------------

The ``clk`` tree has a skew limit of 0.6 ns over every sink, macro clock pins
included, and an insertion delay of at most 3.0 ns. The tree is built to
at most 0.5 ns of skew and 2.8 ns of insertion at the slow corner, which
leaves room for the grid work after routing.

The test clock mux and the root buffer stand at the ``clk`` pin. From there a
trunk of repeaters, one every 400 um at most, on a double-width and
double-spacing routing rule, runs north to a hub in the corner square and on
to one tap for each sink group. The groups are the registers of the west leg,
of the corner square and of the south leg, and each of the four clock gates
of the spline column stores on its own. Below each tap the tree builder
builds a tree of its own, and each early group is then delayed at its tap,
before routing, until the middle of every group's arrivals lies within half
a buffer stage of the latest group's. Every macro takes its clock from the
leaf buffer of its nearest read registers.

Skew and insertion are measured as follows, each at the slow and at the fast
corner, with parasitics extracted from the routed wires at the sign-off
capacitance margin. The arrivals are those of the rising edge of ``clk`` at
every register clock pin and macro clock pin of the tree, counted from the
``clk`` port.

.. list-table:: Clock tree measures
   :header-rows: 1
   :widths: 25 75

   * - Measure
     - Definition
   * - Insertion delay
     - The latest arrival with the 5% late derates.
   * - Skew
     - The latest minus the earliest arrival at nominal delay, with every
       derate at 1.0. No derate enters, so there is no common-path
       pessimism to remove.

In the scan modes ``tck`` reaches the ``clk``, ``ring_clk`` and ``tck`` trees
through the test clock muxes. The three trees are built to the same insertion
delay, within 0.5 ns of each other at the port registers, so that capture
between the former domains holds and every port register lies near the mean
arrival to which the port budgets are referred. The ``tck`` and ``ring_clk``
trees are delayed at their roots to the mean arrival of the ``clk`` tree.

9.6 Spare cells and decap
-------------------------

The block carries spare groups for fixes in metal alone. Each group contains
the 14 cells below, enough for at least a two-flop synchronizer and a
four-input function with an enable.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Inputs tied to
   * - ``sg13g2_dfrbp_1`` (flip-flop, asynchronous reset)
     - 2
     - Low tie (data, clock, reset)
   * - ``sg13g2_inv_1``
     - 2
     - Low tie
   * - ``sg13g2_buf_2``
     - 1
     - Low tie
   * - ``sg13g2_mux2_1``
     - 1
     - Low tie
   * - ``sg13g2_nand2_1``
     - 2
     - High tie
   * - ``sg13g2_nor2_1``
     - 2
     - High tie
   * - ``sg13g2_a21o_1`` (AND-OR)
     - 1
     - High tie
   * - ``sg13g2_xor2_1``
     - 1
     - High tie
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - None

Every input is tied to one of the group's own tie cells and every output is
open. The flip-flops sit in reset on a stopped clock, so they join no clock
tree, and they are on no scan chain. The cells and tie nets are named
``spare_gNNN_*``, fixed in place and marked dont_touch.

The group centres lie on a square lattice of 250 um over both legs and the
corner square, offset by half a pitch from the die's south-west corner. A
centre closer than 30 um to a macro, 20 um to the die edge or the notch, or
25 um to a wire or buffer of the ``clk`` trunk, or inside the mouths of the
130 um gap between the lower left banks, moves by up to 37.5 um or is left
out. Each cell takes the free site nearest its centre, within 30 um. At this
pitch the lattice holds some 45 groups, about 600 cells, where a 150 um
lattice would hold some 160 groups.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the free sites
within 10 um of every buffer and tap of the ``clk`` trunk, of every clock gate
and of every clock buffer in the hot areas of the virus IR maps, in the cell's
own row and the rows above and below. They go in before the stage's detailed
routing. A site that lies within Metal1 spacing of a routed signal wire or via
keeps its filler, because that wire is not routed again. The decap cells are
named ``decap_NNNNN``, fixed in place and marked dont_touch.

10 Power grid and IR drop
=========================

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with the block's supply pins on TopMetal1. Over the macros the Metal5
straps cross the macros' vertical Metal4 supply pins, and every strap there
takes signal tracks, because Metal5 is the only signal layer free over a
macro. Signals route on Metal1 to Metal5, and TopMetal2 belongs to the chip.

The supply enters from the chip's TopMetal2 trunks at six taps a rail, three
on the west leg's centerline and three on the south leg's. The points below
are the chip's landing points. Each lies on a TopMetal1 strap of its own net,
with each VDD point 40 um from its VSS point, and they are the sources of the
sign-off IR analysis.

.. list-table:: Supply taps
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Leg
     - VDD x (um)
     - VSS x (um)
     - y (um)
     - Along the leg
   * - West
     - 784.8
     - 744.8
     - 390.0
     - Lower end
   * - West
     - 784.8
     - 744.8
     - 1170.0
     - Middle
   * - West
     - 784.8
     - 744.8
     - 1951.0
     - Upper end
   * - South
     - 624.8
     - 584.8
     - 480.0
     - West end
   * - South
     - 1904.8
     - 1864.8
     - 480.0
     - Middle
   * - South
     - 3104.8
     - 3144.8
     - 480.0
     - East end

The target is 24 mV, 2% of the 1.2 V supply, on VDD and on VSS everywhere,
SRAM pins included, at 1.25 times the power of the virus run. Static drop is
linear in the load current, so the limit at the run's own power is
2% / 1.25 = 1.6% (19.2 mV), and this is the bar that sign-off applies.

The virus run drives uncorrelated noise into both eyes with no blanking and
``match_ready`` held high, through the virus grid of section 11.5. Every bank
is then read on port B in every cycle of the run's power window, but each eye
writes one word every fourth cycle, so a bank is written in one cycle of
sixteen on average. The analysis therefore adds to each of the eight
line-buffer macros the power of a port A write in every cycle, on top of the
run's own writes. In the kit's typical table a write costs 58.9 pJ, which at
106 MHz is 6.2 mW a macro and 50 mW for the eight. The kit gives SRAM power
as one scalar per access type, so this figure and every IR result that
includes macro power are estimates.

The hot spot is expected at the crossbars and spline arithmetic near the
inside corner, the point farthest from the taps (about 600 um from the
nearest). Extra TopMetal1 and Metal5 straps there, more vias and clock buffers
spread away from the corner are the planned cures, and each is paid for in
Metal5 tracks.

11 Test
=======

11.1 Scan
---------

Every functional register is a scan flop on one of eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``), shifted by ``tck`` at 20 MHz. The chains are balanced in
length. A lockup latch is placed wherever a chain passes from one former clock
domain to another, because the three trees are only balanced to 0.5 ns. The
scan outputs are gated with ``test_mode`` so that they are constant in
``func``. The SRAMs are not scanned, and every functional and BIST memory
enable is held low while ``scan_enable`` is high. The spare flip-flops of
section 9.6 are on no chain.

11.2 Clock gates
----------------

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the
scan enable input tied to ``scan_enable`` so that every gated register shifts.

11.3 Memory BIST
----------------

The BIST runs March C- on all ten macros in parallel, through each port's own
decoder and on ``clk``. The elements are:

::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The test runs once with a solid background (0 is 32'h00000000) and once with a
checkerboard (0 is 32'h55555555 at even addresses and 32'hAAAAAAAA at odd
ones), on port A and then on port B of each two-port macro. The grid stores
run in the port A passes only. Each pass takes 10 operations an address, so
the run takes about 4 x 10 x 1024 = 41,000 cycles, or 0.39 ms.

The reference material on fault modelling (VLSI Testing Class, Fault
Modeling, slides "Functional Faults of Decoder", "Memory Faults" and "Memory
Faults (Cont.)") names the faults that the test must cover. They are covered as
follows.

.. list-table:: Fault coverage of the BIST
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - How it is detected
   * - Cell stuck-at
     - Every cell is written and read as 0 and as 1.
   * - Address decoder
     - A line that selects no cell, the wrong cell or an extra cell leaves a
       cell unwritten or overwritten. The read-then-write elements in both
       address orders find the stale or overwritten value.
   * - Adjacent-cell coupling between words
     - For any two cells in different words, the victim is read after each
       transition of the aggressor in both directions, with the aggressor at
       a lower and at a higher address.
   * - Adjacent-cell coupling within a word
     - The checkerboard background puts opposite values in neighbouring bits
       of one word, which the solid background cannot.

Starting a run stops the datapath. Input writes and issue stop, in-flight reads
drain, and every functional memory enable is held low from at least one cycle
before the first BIST_EN rise to at least one cycle after the last fall, which
the macro datasheet requires. A_BIST_EN and B_BIST_EN of every macro stay high
for the whole run, and no BIST access falls in the cycle before or after a
BIST_EN change. The run sets ``grid_lost``, so the datapath restarts on the
first start-of-frame pair after the grids are rewritten. Each macro has a
done and a sticky fail bit, and the ring's STATUS register shows the overall
done and fail.

11.4 Test access port
---------------------

The TAP controller, its states and its TDO timing follow IEEE 1149.1, with a
4-bit instruction register. Its instructions are IDCODE, MBIST and BYPASS, and
it has no boundary-scan register, because the chip's pads carry boundary scan.
The MBIST data register starts a run and reads the results. The instruction
codes and register layouts are given in the interface document. TDO is launched
on the falling edge of ``tck``.

The IDCODE version field [31:28] and the revision field [15:8] of the ring's ID
register both hold the block's revision, 1 for revision A, 2 for revision B, 3
for revision C and 4 for revision D. Every revision must change both, so that a
tester reading either port sees which mask set it holds. Revision B changes
only metal on revision A's base layers. Revision C is a new base revision, laid
out anew on every layer, and the chip takes it in revision B's place, so its
outline, ports, pins, pin order and supply taps are revision B's. Revision D
takes revision C's place with the same outline, ports, pins, pin order and
supply taps. Its function is revision C's with the corrections that the
interface document lists. The interface document gives the fields, the values
and those corrections (Maltase-RECT interface, section 5.4, Identification).

11.5 Workload
-------------

The workload run is the power virus. It drives uncorrelated noise into both
eyes with no blanking and ``match_ready`` held high. Its grid alternates in a
checkerboard between +2.5 and -2.5 rows vertically, the largest offsets that
can never leave the row window. Horizontally each grid column gets the largest
offset, alternating in sign, that keeps the source column of every output
column inside 0 to 1275, so no source column is clamped and both words of
every tap row are read.

Two frames of 20 rows run back to back. The last rows of a frame read fewer
than four banks, because their row window ends at the frame's last row
(section 5.4). The power window therefore holds the bank reads of output rows
4 to 14 of the first frame, whose row windows lie inside the frame, and is
placed on the banks' read edges, four cycles ahead of the output register
(section 3). In each of its 14,080 cycles port B reads all eight line-buffer
banks while both sensor streams arrive, so each eye writes one word every
fourth cycle. The run reports the window (``virus_start_ns``,
``virus_end_ns``), the bank reads in it as a share of eight a cycle
(``bank_read_pct``, which sign-off holds at 99.5% or more), and the frame's
cycles and rows, from which the fill is checked.
