Semnan-SRE interface
====================

This page gives what is seen at the ports of ``sre_top`` and ``sre_strip`` and
in the registers, fully enough to build a testbench and a reference model from.
Pixel values are bit-exact. Cycle timing is exact only where a table or a rule
below gives a cycle count. Elsewhere only the order of events is specified.

All core logic runs on the rising edge of ``clk``. The register ring node runs
on the rising edge of ``ring_clk``. Both resets are active low.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assert, released through a synchronizer. It is also the AXI port's reset.
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous assert, released through a synchronizer
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - out
     - 32
     - byte address, a multiple of 8
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one, at most 15
   * - ``axi_arsize``
     - out
     - 3
     - always 3 (8 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_arid``
     - out
     - 2
     - 0 for the loader, 1 for the image fetcher
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rdata``
     - in
     - 64
     - read data, little endian
   * - ``axi_rresp``
     - in
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR (1 is taken as OKAY)
   * - ``axi_rlast``
     - in
     - 1
     - last beat of a burst
   * - ``axi_rid``
     - in
     - 2
     - ID of the burst that the beat belongs to
   * - ``disp_valid``, ``disp_ready``
     - out, in
     - 1, 1
     - display stream handshake
   * - ``disp_data``
     - out
     - 48
     - two pixels, RGB888, or blue first in a frame that takes ``CTRL.BGR`` (see Pixel order): ``[23:0]`` is the even pixel, ``[47:24]`` the odd one
   * - ``disp_sof``
     - out
     - 1
     - asserted with the first beat of a frame
   * - ``disp_eol``
     - out
     - 1
     - asserted with the last beat of each line
   * - ``ring_in_valid``, ``ring_in_resp``, ``ring_in_write``
     - in
     - 1 each
     - ring packet in: valid, response (1) or request (0), write (1) or read (0)
   * - ``ring_in_addr``
     - in
     - 16
     - node in ``[15:8]``, byte address of the register in ``[7:0]``
   * - ``ring_in_data``
     - in
     - 32
     - write data of a request, read data of a response
   * - ``ring_in_status``
     - in
     - 2
     - status of a response
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ring packet out, the same fields
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33, 33
     - scan chains: ``[23:0]`` pass to the partitions (six each, partition k on bits ``6k+5:6k``), ``[31:24]`` are the top's core chains, ``[32]`` the ring-domain chain

Every output of ``sre_top`` comes from a register, except ``scan_out`` in
shift mode.

Partition ports
---------------

``sre_strip`` is placed four times. Copy k (P0 at the top of the column to P3
at the foot) gets ``strip_id`` = k and owns screen pixels 320k to 320k + 319.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized again inside the partition
   * - ``strip_id``
     - in
     - 2
     - this copy's index, tied at the top
   * - ``span_in_valid``, ``span_in_beat``
     - in
     - 1, 128
     - span beat from the north, see the span bus below
   * - ``span_in_drain``, ``span_in_drain_slot``
     - in
     - 1, 2
     - drain request and the slot of the line that it drains
   * - ``span_out_valid``, ``span_out_beat``, ``span_out_drain``, ``span_out_drain_slot``
     - out
     - as above
     - the same fields to the south, from this copy's input register
   * - ``stall_in``, ``stall_out``
     - in, out
     - 1, 1
     - stall from the south, stall to the north
   * - ``ready_in``, ``ready_out``
     - in, out
     - 1, 1
     - line-ready from the south, line-ready to the north
   * - ``drain_in_valid``, ``drain_in_data``
     - in
     - 1, 48
     - drain answers from the south
   * - ``drain_out_valid``, ``drain_out_data``
     - out
     - 1, 48
     - drain answers to the north
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - scan, as at the top

At the top, P3's ``stall_in`` is tied to 0, its ``ready_in`` to 1 and its
``drain_in_valid`` and ``drain_in_data`` to 0. Every output of ``sre_strip`` comes from a register.

Display list
------------

The display list is an array of up to 256 objects in system memory, starting
at ``LIST_BASE``. Object i is the 16 bytes at ``LIST_BASE + 16 i``. Its header
``h[127:0]`` is read little endian: the first 8 bytes are ``h[63:0]``. The
object index is its paint order: a higher index is painted over a lower one.

Fields common to every kind:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - kind
     - 0 rounded rectangle, 1 gradient, 2 image, 3 skipped
   * - ``[10:2]``
     - y0
     - first line
   * - ``[19:11]``
     - y1
     - last line, inclusive
   * - ``[34:20]``
     - x0
     - left edge in 1/16 pixel
   * - ``[49:35]``
     - x1
     - right edge in 1/16 pixel (exclusive)
   * - ``[95:64]``
     - color
     - ARGB8888, alpha in ``[95:88]``, red ``[87:80]``, green ``[79:72]``, blue ``[71:64]``

Fields of each kind:

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - kind
     - bits
     - field
     - meaning
   * - rectangle
     - ``[55:50]``
     - radius
     - corner radius r in pixels, 0 to 63
   * - rectangle
     - ``[59:56]``
     - top coverage
     - vertical coverage of line y0 in 1/16, where 0 means 16
   * - rectangle
     - ``[63:60]``
     - bottom coverage
     - vertical coverage of line y1 in 1/16, where 0 means 16
   * - gradient
     - ``[127:96]``
     - steps
     - per-pixel step of each channel, signed, in 1/16 of a level: alpha ``[127:120]``, red ``[119:112]``, green ``[111:104]``, blue ``[103:96]``
   * - image
     - ``[95:64]``
     - address
     - byte address of the first pixel of the first row; bits ``[2:0]`` are taken as 0
   * - image
     - ``[106:96]``
     - width
     - width in pixels, 0 to 2047; 0 draws nothing, and a width above 2040 is taken as 2040. Every pixel of the row up to that width is fetched and costed, and those beyond screen pixel 1279 are dropped
   * - image
     - ``[127:112]``
     - stride
     - bytes from one row to the next; bits ``[2:0]`` are taken as 0

Unused bits are ignored. An object is drawn only when its kind is 0, 1 or 2,
y0 <= y1 and y0 < FRAME_LINES, and, for a rectangle or gradient, x0 < x1. Such
an object is called *listed*. Other objects are read and then ignored. Lines
are numbered from 0 at the top. Pixels are numbered from 0 at the left, and
pixel x spans 16x to 16x + 16 in 1/16 units, with its centre at 16x + 8.

Pixel rules
-----------

Each line starts from the background color (``BACKGROUND``). The objects that
are active on the line (see the scheduler below) are then blended in
ascending index order. The line buffer keeps RGB888.

**Blend.** With effective alpha a (0 to 255), source channel s and
destination channel d, let a' = a + (a >> 7), so that a' runs from 0 to 256.
The result is (s a' + d (256 - a')) >> 8, for red, green and blue alike.

**Rounded rectangle on line y.** Let d = min(y - y0, y1 - y).

* If d >= r, then inset = 0 and the edge slope is g = 16.
* Otherwise v = 16 (r - d) - 8 and h = isqrt(256 r\ :sup:`2` - v\ :sup:`2`),
  where isqrt is the integer square root rounded down. Then inset = 16 r - h.
  If v <= h, g = 16. Otherwise g = max(1, (16 h) / v), divided with the
  quotient rounded down.

The span's edges are xl = x0 + inset and xr = x1 - inset, and both sides use
the slope g. If xl >= xr the object draws nothing on the line.

The row coverage c\ :sub:`row` is 16 on every line but y0 and y1. On line y0
it is the top coverage, on line y1 the bottom coverage, and on a one-line
object the smaller of the two.

**Coverage of pixel x.** With slopes gl and gr (both g above), and ``>>>`` an
arithmetic shift of a signed value:

* cl = clamp(8 + (((16 x + 8 - xl) gl) >>> 4), 0, 16)
* cr = clamp(8 + (((xr - 16 x - 8) gr) >>> 4), 0, 16)
* c = (min(cl, cr) c\ :sub:`row`) >> 4

The effective alpha is a = (A c + 8) >> 4, where A is the color's alpha. With
gl = 16 the left coverage is the part of the pixel right of the edge, so a
straight edge is antialiased by area.

**Gradient on line y.** The edges are xl = x0 and xr = x1 with gl = gr = 16
and c\ :sub:`row` = 16, and coverage is computed as above. The color of pixel
x is, for each channel with start value C and step s (sign-extended):
clamp((16 C + s (x - (x0 >> 4)) + 8) >> 4, 0, 255), with the shift taken on
the signed sum. Its alpha channel, computed the same way, takes the place of
A.

**Image on line y.** Row y - y0 of the image starts at ``address + (y - y0)
stride``, with ``width`` ARGB8888 pixels of 4 bytes each, pixel 0 at the
lowest address. Each pixel is a little-endian 32-bit word with alpha in
``[31:24]`` and blue in ``[7:0]``. Image pixel j is drawn at screen pixel (x0 >> 4) + j, with
its own alpha as a and no coverage. Screen pixels beyond 1279 are dropped.
An image pixel whose read got an AXI error response is taken as 0, so it
changes nothing.

A pixel outside 0 to 1279 is never drawn. Every pixel whose effective alpha
is 0 is left as it is.

Cost and admission
------------------

The loader gives each listed object a cost in units of 4 cycles:

* rectangle and gradient: with pl = x0 >> 4 and pr = min(1280, (x1 + 15) >>
  4), n is the largest number of lane groups that [pl, pr) touches inside
  one 320-pixel strip. A lane group is LANES pixels from a multiple of
  LANES, so a part [a, b) of a strip touches ceil(b / LANES) - floor(a /
  LANES) groups. The cost is ceil(n / 4).
* image: the cost is ceil(ceil(width / 2) / 4).

With image widths taken as at most 2040, no cost exceeds 255 units. With
LANES = 4, a full-width opaque rectangle costs 20 units (80 cycles), and a
rectangle of 128 pixels from pixel 1 touches 33 groups and costs 9 units.

Lines are admitted one at a time, from line 0 of a frame upwards. At the
start of a frame the active list and the held list are empty. For line N the
scheduler does the following, in this order:

1. It removes from the active list every entry whose last line is below N.
2. It sets the line's cost C to 160 cycles (background fill and drain) plus
   4 times the cost of every object still active, plus 240 cycles if one of
   them is an image. If C > ``LINE_BUDGET``, ``OVERRUN_COUNT`` counts one.
3. It takes the candidates in order: first the held list, oldest first, then
   the listed objects whose first line is N, in ascending index order. Until
   one candidate fails, each is taken in turn. A held candidate whose last
   line is below N is discarded and counts one in ``DISCARD_COUNT``. Each
   other candidate is admitted while C + 4 cost <= ``LINE_BUDGET`` and the
   active list holds fewer than 128 entries, and C then grows by 4 cost. An
   image on a line that holds no image yet counts 4 cost + 240 in that test
   and in the growth of C. At the first candidate that fails either test,
   that candidate and every later
   one are held, whatever their last line: they form the new held list, in
   the same order, and each counts one in ``HELD_COUNT``. A held object whose
   last line has passed is therefore discarded only when a later line reaches
   it as a candidate, or at the end of the frame.

The active list is kept in ascending index order whatever the order of
admission, so holds never change the paint order. An object that is already
active is never held. At the end of a frame every entry still in the held
list is discarded and counts one in ``DISCARD_COUNT``, and the active list is
emptied.

Frames
------

Setting ``CTRL.ENABLE`` starts the engine. The loader reads the list for frame
0 into header bank 0. Frame f is rendered from bank f mod 2, and while it is
rendered the loader reads the list for frame f + 1 into the other bank.
``LIST_BASE``, ``LIST_COUNT`` and ``FRAME_LINES`` are sampled when the loader
starts a frame's list, so the host can change them for a later frame at any
time.

The scheduler runs up to three lines ahead of the issue. It admits line N
once the FILL of line N - 3 has been issued, and it queues each admitted
line's commands until the command queue and the span generator are full.
When the display paces rendering, the FILL of line N + 3 waits at the issue
register for the last drain request of line N, so line N can be admitted
right after the last drain request of line N - 6. The scheduler starts the
next frame, and takes ``ENABLE`` for it, once that frame's list has been read
and it has queued the last line L of the previous frame, which can be right
after the last drain request of line L - 5. For example, when ``ENABLE`` is
cleared while line D is on the display, a further frame can still begin as
late as line D + 6.

Clearing ``ENABLE`` lets every frame that the scheduler has started finish,
and no later frame is started. Setting it again before the engine has stopped lets it go on to
the next frame. Setting it again once the engine has stopped starts afresh
from frame 0 and bank 0, with a new read of the list. ``disp_sof`` marks the
first beat of every frame.

``BACKGROUND`` is read once for each line as the scheduler admits it, when
it queues the line's FILL, which can be up to six lines before the line is
shown. ``LINE_BUDGET`` is read at step 2 of Cost and admission and again at
each test of step 3, so a write during a line's admission applies to its
later candidates. For example, with 30 candidates of one unit on a line and
``LINE_BUDGET`` lowered from 280 to 188 after the tenth has been tested, ten
are admitted and twenty held. A write to these registers, or to
``LIST_BASE``, ``LIST_COUNT`` or ``FRAME_LINES``, takes effect at the first
read after the write has completed. For a read in the same cycle the order
is free.

The display stream carries each frame in full: ``FRAME_LINES`` lines of 640
beats, in order, with ``disp_sof`` on the first beat of the frame and
``disp_eol`` on the last beat of each line. Beat k of a line carries pixels 2k
(in ``[23:0]``) and 2k + 1 (in ``[47:24]``), each as red ``[23:16]``, green
``[15:8]`` and blue ``[7:0]`` in the normal pixel order (see Pixel order
below). ``disp_valid``, once asserted, stays asserted
with the same data until ``disp_ready`` is seen. Within a line, once its first beat is valid, the
beats follow one per cycle for as long as ``disp_ready`` is held high. The
engine renders up to two lines ahead of the display. The display stream is paced only by
``disp_ready`` and by rendering.

Pixel order
-----------

Release 1.1 adds a blue-first pixel order, chosen by ``CTRL.BGR``. With
the bit at 0 the display stream is as described above. With the bit at 1
every pixel of the display stream, both pixels of every beat, carries blue
in ``[23:16]``, green in ``[15:8]`` and red in ``[7:0]``. For example, a
pixel with red 0x12, green 0x34 and blue 0x56 is sent as 0x123456 in the
normal order and as 0x563412 in the blue-first order. Rendering and the
line buffers are not affected, because only the display unit swaps red
and blue. The cycle timing of the display stream is the same in both
orders.

Every frame has one order. The display unit takes the bit in the cycle in
which the frame's first beat is written into its display FIFO, swaps red
and blue there, and gives every later beat of the frame the same order. A
frame in progress is therefore never changed by a write. A core reset
clears the bit.

The FIFO write is not seen at the ports, but two bounds place it. A line
starts on the display only with 7 of its beats in the FIFO, so the first
beat is written at least 8 cycles before it appears with ``disp_valid``.
The FIFO has 16 entries and a drain request is sent only on one of 16
credits. When the frame's first beat is requested, at most 15 earlier beats
are on their way or waiting, so the 16th beat before it has been loaded
into the output register and the 17th has been accepted by the display. The
write thus comes no earlier than the cycle in which the display accepts the
17th beat before the frame's first beat. Both bounds were checked in
simulation, and both are reached.

Seen from the ports, a frame takes the value that ``CTRL.BGR`` holds at some
moment in a window that opens in the cycle in which the display accepts the
17th beat before the frame's first beat, and closes in the first cycle in
which that first beat is shown. For the first frame after a core reset the
window opens at the write that sets ``ENABLE``, because no frame starts
before it. The core performs a ``CTRL`` write at some moment after its
request enters the ring and before its answer leaves the node.

Note that a write that completes after the next frame's first beat has
entered the FIFO applies one frame later. While the display holds
``disp_ready`` low, that can be long before the beat is shown. For example,
when the display stalls on the last beat of a frame, the next frame's first
beat is normally written into the FIFO early in the stall, and a write of
``CTRL`` made later in the stall changes only the frame after the next one.
To change the order from a given frame on, the write must be answered
before the display accepts the 17th beat before that frame's first beat.

Register ring
-------------

The ring carries one packet per ``ring_clk`` cycle. The node passes every
packet that is not a request addressed to it to ``ring_out`` one cycle later.
Its node number is 0x20 (``ring_in_addr[15:8]``). A request to node 0x20 is
taken off the ring (its slot leaves empty), and the node sends the response
later, in the first slot that leaves it empty. A response repeats the
request's ``write`` and ``addr`` bits, carries the read data (0 for a write)
and one of these status values:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - status
     - name
     - meaning
   * - 0
     - OK
     - the access was performed
   * - 1
     - BUSY
     - not performed: the core is in reset, was reset during the access, or the node still had an access open
   * - 2
     - ERROR
     - the register index is not mapped; nothing was written

A request that reaches the node while it has an access open is answered BUSY
in its own slot at once. The node performs one access at a time. An access
stays open until the core has dropped its acknowledge, up to two ring cycles
after its response has left the node.

Registers sit in the core domain and are addressed by ``addr[7:2]``. Counters
are 16 bits, stop at 0xFFFF, and are cleared by a write of any value. An
event in the cycle of the clearing write leaves the counter at 1. Registers
read back what was written, and the limits on ``LIST_COUNT`` and
``FRAME_LINES`` apply where the value is used.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - index
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - see below
     - identifies the engine: 0x53524501 in releases 1.0 and 1.1 and in release 1.2, and 0x53524502 in the 140 MHz grade from release 1.3
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE, ``[1]`` BGR (release 1.1): blue-first pixel order, taken once a frame (see Pixel order)
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` a frame is being loaded or issued (it falls when the last line of the last frame has been issued, up to three lines before that line leaves on the display), ``[1]`` the loader is reading a list
   * - 0x03
     - ``LIST_BASE``
     - RW
     - 0
     - ``[31:4]`` list address, ``[3:0]`` read as 0
   * - 0x04
     - ``LIST_COUNT``
     - RW
     - 0
     - ``[8:0]`` objects in the list; values above 256 are taken as 256
   * - 0x05
     - ``LINE_BUDGET``
     - RW
     - 3960
     - ``[15:0]`` line budget in cycles
   * - 0x06
     - ``FRAME_LINES``
     - RW
     - 480
     - ``[8:0]`` lines in a frame; 0 is taken as 1 and values above 480 as 480
   * - 0x07
     - ``BACKGROUND``
     - RW
     - 0
     - ``[23:0]`` background color, RGB888
   * - 0x08
     - ``HELD_COUNT``
     - RO, clear on write
     - 0
     - holds, one for each held object on each line
   * - 0x09
     - ``DISCARD_COUNT``
     - RO, clear on write
     - 0
     - held objects discarded
   * - 0x0A
     - ``OVERRUN_COUNT``
     - RO, clear on write
     - 0
     - lines whose fixed cost and continuing objects exceed the budget (Cost and admission, step 2)
   * - 0x0B
     - ``FRAME_COUNT``
     - RO, clear on write
     - 0
     - frames whose last line has been issued
   * - 0x0C
     - ``AXI_ERROR_COUNT``
     - RO, clear on write
     - 0
     - read beats with SLVERR or DECERR

Writes to RO registers (other than the clears above) are ignored. Unused
bits of RW registers are not stored and read 0. Indices 0x0D to 0x3F answer
ERROR.

Release 1.2 adds a speed grade that runs ``clk`` at 7.14 ns (140.06 MHz)
and drives the same panel, 60 frames a second of 526 line periods each. The
largest ``LINE_BUDGET`` at either clock is one line period in core cycles,
rounded down, because a larger budget admits lines that the engine cannot
finish before the panel asks for them. At 125 MHz that is
125 MHz / 60 / 526 = 3,960.7 cycles, hence 3,960, and in the grade it is
140.056 MHz / 60 / 526 = 4,437.8 cycles, hence 4,437. Nothing else changes
in the grade. The registers and their reset values (``LINE_BUDGET`` still
resets to 3,960), the ports and every cycle count on this page are those
of release 1.1.

Engine ID
---------

``ID`` is a constant. ``ID[31:8]`` is 0x535245 in every release. ``ID[7:0]``
names the engine's clock grade from release 1.3 on: 0x01 for the 125 MHz
engine and 0x02 for the 140 MHz grade. Release 1.2, the first cut of the
grade, still reads 0x01, so ``ID`` tells the grades apart only from
release 1.3.

.. list-table::
   :header-rows: 1

   * - release
     - ``clk``
     - ``ID``
     - largest ``LINE_BUDGET``
   * - 1.0, 1.1
     - 8.0 ns (125 MHz)
     - 0x53524501
     - 3,960
   * - 1.2
     - 7.14 ns (140.06 MHz)
     - 0x53524501
     - 4,437
   * - 1.3
     - 7.14 ns (140.06 MHz)
     - 0x53524502
     - 4,437

Nothing else changes in release 1.3: every other register, reset value,
port and cycle count is that of release 1.2. A read of ``ID`` answers OK
with the value above. A write to ``ID`` is ignored and answers OK with
data 0, like every write to any register. An unmapped index (0x0D to
0x3F, such as address 0x34 or 0x80 on the ring) answers ERROR with data 0
in every release. Firmware reads
``ID`` once after reset and takes the largest ``LINE_BUDGET`` and the peak
AXI read rate of the grade from ``ID[7:0]``; a value of ``ID[7:0]`` that it
does not know is to be taken as the 125 MHz engine.

Resets
------

A core reset (``rst_n`` low) clears all rendering state and every register in
the core domain. While it is low, and until its release has passed the
synchronizer, ``axi_arvalid``, ``axi_rready`` and ``disp_valid`` are 0, and
the ring node answers every request to it BUSY. The node sees a core reset
two or three ``ring_clk`` edges after ``rst_n`` falls, because it synchronizes
the fall as well as the release. An access that is open in the core when
``rst_n`` falls is answered BUSY unless the core had answered it and its
response leaves the node before the node sees the reset. Whether a write in
it took effect before the reset is of no consequence, since the reset clears
the register. After the reset the core performs no access until it has seen the
node's copy of the reset low, the node's request low and the copy high
again. A request that the node answers BUSY therefore changes no register,
even when the node took it after a short reset had already ended, and an
access that was open across the reset is never performed again. Which
requests are answered BUSY is unchanged by this.

A ring reset (``ring_rst_n`` low) clears the ring node alone, and
``ring_out_valid`` is 0 while it lasts. Rendering and
the core registers are untouched. An access that had left the node before
the reset is performed at most once, with its own address and data, and is not
answered. After the reset the node answers BUSY until the core has finished
that access.

No port accepts a transfer while the logic behind it is in reset. A
partition leaves reset up to two cycles after the top's own logic, because
it synchronizes ``rst_n`` again. The top cannot issue a beat or a drain
request in its first cycles out of reset, since rendering starts only after
a register write over the ring.

AXI use
-------

Both users issue INCR bursts of 8-byte beats that never cross a 4 KB
boundary. The loader reads the list with ID 0 and the image fetcher reads
image rows with ID 1. Beats of one ID arrive in order, and beats of different
IDs may interleave. ``axi_rready`` is asserted whenever the destination has
room. A beat with SLVERR or DECERR counts in ``AXI_ERROR_COUNT``. A header
with an error on either of its beats is taken as kind 3 (skipped). Image
pixels with an error are taken as 0. Read latency has no upper bound: a
slow interconnect only delays the display. The image fetcher reads the rows
of each line's images in paint order, line after line, and each row in
ascending addresses from its first pixel.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - meeting
     - outcome
   * - two spans on one pixel, back to back, in a lane's read-modify-write
     - the second blends over the first's result; the lane forwards the write in flight to the following read of the same address
   * - read and write of one address in one cycle on a line buffer
     - never happens: the lane forwards the in-flight write instead of reading
   * - loader writes against the scheduler's reads of the header store
     - never on the same bank: the loader writes bank f + 1 mod 2 only after the scheduler has queued the last line of frame f - 1
   * - fetch against issue on the image staging ring
     - two ports; the fetcher stays at most 512 pairs ahead, and the issue waits for a pair that is not yet fetched
   * - register access during a core reset
     - answered BUSY, nothing performed
   * - register access during a ring reset
     - lost; the host sees no response and repeats it
   * - held objects against the line's own new objects
     - held ones are candidates first, in the order held; paint order is by index in any case
   * - drain read against a blend read on one line buffer port
     - the drain read wins and the strip's lanes hold for one cycle
   * - ``ENABLE`` cleared during a frame
     - that frame completes on the display
   * - a write of ``CTRL.BGR`` in the cycle in which a frame's first beat is written into the display FIFO
     - the order of that frame is free, old or new, and all its beats keep it. Seen from the ports, every frame whose window (see Pixel order) overlaps the write, from its request entering the ring to its answer leaving the node, may take either order

Span bus
--------

The span bus runs from the issue register in the top down through P0 to P3.
Each partition registers it once at its north edge and passes that register
to its south pins. A beat issued in cycle t is in Pk's input register in cycle
t + 1 + k. The beat is one of four kinds, in ``span_*_beat[1:0]``, with the
line buffer slot (line number modulo 3, counted over all lines since reset)
in ``[3:2]``:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - kind
     - bits
     - fields
   * - 0 FILL
     - ``[27:4]``
     - background color RGB888; every partition fills its slot
   * - 1 SHAPE
     - ``[18:4]`` xl, ``[33:19]`` xr, ``[38:34]`` gl, ``[43:39]`` gr, ``[48:44]`` row coverage, ``[59:49]`` gradient origin pixel (x0 >> 4), ``[91:60]`` ARGB, ``[123:92]`` steps (alpha ``[123:116]`` to blue ``[99:92]``)
     - a rectangle or gradient span on one line, coverage as above; a rectangle has all steps 0
   * - 2 IMAGE
     - ``[14:4]`` x, ``[16:15]`` mask, ``[48:17]`` pixel at x, ``[80:49]`` pixel at x + 1
     - two image pixels; mask bit 0 enables x, bit 1 enables x + 1, and a disabled pixel's field is 0
   * - 3 LINE_END
     - none
     - every partition marks the line finished once all earlier beats are written

Bits not listed are 0. In a SHAPE beat, gl, gr and the row coverage are
each 1 to 16. A partition takes into its span FIFO only the beats
that can touch its strip, and FILL and LINE_END always. A SHAPE beat is taken
when the pixel range [(xl >> 4) - 8, ((xr + 15) >> 4) + 8) meets the strip.
The stall chain holds only span beats. The bus registers advance every cycle
and a beat is never lost: ``span_*_valid`` with the stall asserted still
delivers the beat. Each partition asserts its stall with 11 or fewer FIFO
entries free, and the stall reaches the issue register 5 cycles after P3
raises it.

The drain request ``span_*_drain`` travels in the same registers but is
never held. Request n of a line (n = 0 to 639, counted by every partition)
asks for pixels 2n and 2n + 1 of the slot in ``span_*_drain_slot``. Partition
k answers requests 160k to 160k + 159. Its answer leaves on ``drain_out``
d = 4 cycles after the request reaches its input register, and
each partition registers the drain chain once, so an answer from Pk reaches
the top 2k + 2 + d cycles after the request left the issue register. At each
line turn the top leaves 12 cycles without drain requests, so that answers of
two lines never meet in P0's drain register.

``ready_out`` is ``ready_in`` AND this partition's flag, registered. The flag
is set while the partition has finished a line (its LINE_END is written) that
has not yet been fully drained. The top starts to drain a line only when the
chain is high after the 12-cycle gap. The top issues the FILL of line L + 3,
which reuses line L's slot, only after the last drain request of line L.

Throughput
----------

Each partition blends four pixels per cycle, one in each lane, so the engine
blends 16 pixels per cycle. A span that is opaque with full coverage on a
pixel writes without reading it, and the background fill does the same, so a
full-width opaque layer takes 80 cycles and leaves port A free for drain
reads. A drain read that meets a blend read holds the partition's lanes for
one cycle.

The testbench measures throughput at the display stream, since it sees only
the ports. It renders lines of full-width opaque layers with ``disp_ready``
held high, so that rendering, not the display, sets the line rate. Over a
window of lines in steady state, ``px_per_cycle`` is the pixels written into
the line buffers per line (the fill and every layer, 1280 each) divided by the
cycles per line between ``disp_eol`` beats. 16.0 means no bubble between
beats, lines or layers.

Timing bounds
-------------

Two latencies are fixed and checked by assertions in the RTL of ``sre_top``:

* a span beat leaves the issue register in cycle t and is in P3's input
  register (P3's ``span_out``) in cycle t + 4, at most 5 cycles after issue;
* a stall that P3's FIFO raises in cycle t shows on P3's ``stall_out`` in
  cycle t + 1 and holds the issue register from cycle t + 5 at the latest.
