Semnan-SRE integration notes
============================

Semnan-SRE is handed to chip integration as one hard block, ``sre_top``. Its
shared logic (loader, scheduler, span generator, image fetcher, display
output and the register ring node) sits with ten SRAMs in a strip along the
north edge, and four copies of the partition ``sre_strip``, with four
line-buffer SRAMs each, stack in a column below it. The block reads a
display list from system memory over its AXI read port, renders it at 16
pixels per cycle and sends the 1280x480 panel's lines to the timing
controller on the display stream. The host configures it over the chip's
register ring.

What is seen at the ports is defined in the specification (Semnan-SRE
interface). These notes give what the chip needs around the block, and
what it can expect of the views in the hand-off package.

Layouts of releases 1.0 to 1.3.2
--------------------------------

An integrator who holds the package of a release from 1.0 to 1.3.2
should know two faults of it:

* The GDS breaks the kit's DRC rules NW.b (NWell space) and M2.b (Metal2
  space) wherever two SRAMs touch: between the two rows of line buffers
  in each partition copy, and at the top between the header stores of
  each pair, the staging pair, and the bucket and link macros, which also
  stand side by side. Two touching SRAMs leave 0.06 um of Metal2 space
  against 0.21 um. The chip's DRC of the block will show these markers
  (run record SRAM gap: the kit's rules where two SRAMs touch).
* The SPEF files, and the Liberty views written from them, leave out the
  vias' resistance: the extraction read each cut layer at 0.002 ohm,
  where the technology LEF gives 20 ohm on Via1 to Via4, 4 ohm on TopVia1
  and 2.2 ohm on TopVia2. Timing of the chip with those views reads wires
  that change layer as faster than they are (run record Sign-off of the
  SRAM gap layouts).

The layouts that the current checkout builds keep back-to-back SRAMs
3.78 um apart and side-by-side SRAMs 3.84 um apart, with the released
outline, and their parasitics count each via. No release has been made
of them yet; the README gives their sign-off state.

Release 1.1
-----------

Release 1.1 adds one register bit, ``CTRL.BGR`` (``CTRL[1]``, reset 0). With
it set, every pixel on ``disp_data`` carries blue in ``[23:16]`` and red in
``[7:0]``, for the second panel of the chip, whose interface takes blue in
the high byte. With it clear the stream is as in release 1.0. The order is
taken once a frame, when the frame's first beat enters the block's display
FIFO, and every beat of a frame has one order. That happens before the beat
reaches the port, and well before it while the panel holds ``disp_ready``
low, so a write of the bit that completes after the next frame's first beat
has entered the FIFO takes effect one frame later (specification, section
Pixel order). Software that switches the order should write the bit while
the engine is stopped, or allow for that frame. A core reset clears it.

Nothing else changes for the chip. The ports, pins, outline, supply
straps, clocks, modes and port budgets are those of 1.0, and the partition
is the same layout. The top was changed by an ECO on its routed database
(run record Release 1.1 ECO): 53 logic cells, 26 repair buffers and 65
antenna diodes were added in gaps of fill, and no 1.0 cell other than fill
moved or was removed. The two
new registers are on scan chain 26, which grows from 619 to 621 flops.

The views of 1.1 differ from those of 1.0 in two ways. The top's views come
from the ECO's layout, and the timing models of both levels are written
for each corner from that corner's scaled parasitics (see Hand-off views).

Outline and pins
----------------

The outline of the released top, which the hand-off package holds, is
1,729.92 x 4,010.58 um, or 6.94 mm2, within the chip plan's 7 mm2
(``die_area_um2`` in ``runs/signoff.csv``). The layout of the RTL freeze
was one row (3.78 um) taller, at 1,729.92 x 4,014.36 um. The block uses all metal layers up to TopMetal2, so
no chip wiring may cross it. It is handed over without metal fill (see
Metal fill).

Beside the north strip, SRAMs stand on the west edge (the four header
stores) and on the east edge (the staging, bucket and link macros). The
kit's SRAM layouts draw NWell, Metal1, Metal3 and Metal4 up to or within
0.06 um of their outline, so the chip must keep its own shapes at least
1.8 um (NW.b1) from those stretches of the block's edge. Inside the block
the layouts that the current checkout builds keep the SRAMs at least
3.78 um apart; the released ones do not (section Layouts of releases 1.0
to 1.3.2).

All signal pins are on the north edge. The floorplan script confines all
pins to that edge and leaves the position of each pin, and its layer among
the two vertical ones (Metal2 and Metal4), to the pin placer, which keeps
20 um clear of the corners. The table follows the floorplan script, and the
LEF of the released layout agrees with it, with all 350 signal pins on the
north edge on Metal2 or Metal4. Between the layout of the RTL freeze and
the released one the placer moved most pins along the edge and changed the
layer of some, so the LEF of the hand-off package is the reference for
positions.

.. list-table::
   :header-rows: 1
   :widths: 16 44 7 7 8 18

   * - group
     - ports
     - dir
     - width
     - side
     - layer
   * - clocks
     - ``clk``, ``ring_clk``
     - in
     - 2
     - north
     - Metal2 or Metal4
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - in
     - 2
     - north
     - Metal2 or Metal4
   * - AXI read master
     - ``axi_arvalid``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arid[1:0]``,
       ``axi_rready``
     - out
     - 49
     - north
     - Metal2 or Metal4
   * -
     - ``axi_arready``, ``axi_rvalid``, ``axi_rdata[63:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rid[1:0]``
     - in
     - 71
     - north
     - Metal2 or Metal4
   * - display stream
     - ``disp_valid``, ``disp_data[47:0]``, ``disp_sof``, ``disp_eol``
     - out
     - 51
     - north
     - Metal2 or Metal4
   * -
     - ``disp_ready``
     - in
     - 1
     - north
     - Metal2 or Metal4
   * - register ring
     - ``ring_in_valid``, ``ring_in_resp``, ``ring_in_write``,
       ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``,
       ``ring_in_status[1:0]``
     - in
     - 53
     - north
     - Metal2 or Metal4
   * -
     - ``ring_out_*``, the same fields
     - out
     - 53
     - north
     - Metal2 or Metal4
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[32:0]``
     - in
     - 35
     - north
     - Metal2 or Metal4
   * -
     - ``scan_out[32:0]``
     - out
     - 33
     - north
     - Metal2 or Metal4
   * - supply
     - ``VDD``, ``VSS``
     - inout
     -
     - whole die
     - TopMetal2 straps

The supply straps run east to west across the whole width (see Power
below). The LEF also lists the ends of the Metal1 rails and the Metal5
straps at the west and east edges as supply pin shapes. The chip's grid
joins the block on its TopMetal2 straps, and the static drop figures assume
that feed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 42

   * - clock
     - pin
     - functional
     - scan shift
     - drives
   * - core
     - ``clk``
     - 8.0 ns (125 MHz)
     - 50 ns (20 MHz)
     - all logic and SRAMs except the ring node, at both levels
   * - register ring
     - ``ring_clk``
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - ``sre_ring_node`` only

The two clocks are asynchronous. They meet only between the ring node and
the registers, in a four-phase handshake whose request and acknowledge pass
two-flop synchronizers. All paths across are bounded to 8.0 ns, so the
address and data bundle settles a core cycle before the synchronized
request can take it. The block was closed with 0.25 ns of setup and
0.05 ns of hold uncertainty on each clock and 5% on-chip variation, setup
at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners.
The setup uncertainty must cover the jitter of the chip's clocks.

The block balances its clock trees from each clock pin out to the
partitions and the SRAMs. The chip's clock tree should treat each pin as
one sink. The Liberty views give the insertion delay behind it as the
minimum and maximum clock tree path arcs of ``clk`` and ``ring_clk``.

Both resets are active low. They are asserted asynchronously and released
through a two-flop synchronizer (``sre_reset_sync``) in the domain that
they reset:

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - pin
     - synchronizer
     - clock
     - resets
   * - ``rst_n``
     - top core
     - ``clk``
     - the top's core logic, and the partitions through their ``rst_n`` pins
   * -
     - one in each partition
     - ``clk``
     - the partition, released up to two cycles after the top's core logic
   * -
     - ring node's copy
     - ``ring_clk``
     - the ring node's record of a core reset, so that requests are answered BUSY until it is released. Its output passes two more ring flops, which only ``ring_rst_n`` clears, so the node sees the fall of ``rst_n`` two or three ring cycles later and never within a cycle. That output also goes to the core, which after its own reset performs no access until it has seen it low and high again, so a request answered BUSY is never performed
   * - ``ring_rst_n``
     - ring node
     - ``ring_clk``
     - the ring node alone

Either reset can be asserted alone at any time and for any length of time.
The specification, section Resets, says what each does to traffic in
flight. The chip must provide the
following:

* Both resets are asserted at power-up. Assertion takes effect without a
  clock, but a release passes its synchronizer only on the edges of its
  clock, so ``clk`` and ``ring_clk`` must run when the resets are released.
* No order is required between the two releases. A request that reaches
  the node while the core is in reset is answered BUSY, and one that
  arrives during a ring reset is lost. The testbench asserts both resets
  before the first clock edge and releases ``ring_rst_n`` first, and the
  four-state check releases both together.
* ``rst_n`` is also the reset of the AXI port. The interconnect's port for
  this master must be reset with it, because read data of a burst that was
  issued before the reset would otherwise arrive after it.
* In test mode the synchronizers pass the pins straight to the flops, so
  the tester controls both resets. They must be held high while the chains
  shift.
* Releases 1.0 to 1.3 take the ring node's copy of the core reset into the
  logic in front of its ring flops without the two further flops. There a
  core reset that falls within the setup and hold window of a ring edge can
  send a response with some data bits cleared, or close an access without
  answering it. Release 1.3.1 and later synchronize the fall as well.
* Release 1.3.1 performs a write that its ring node takes in the two or
  three ring cycles before the node sees a short core reset, and answers
  it BUSY: the register holds the written value although the host was told
  that nothing was performed. Release 1.3.2 and later perform no such
  request.

The block has two modes, and the constraints hold one set for each:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - functional (``func``)
     - 0
     - 0
     - normal operation, with ``scan_in`` held at 0
   * - scan shift (``shift``)
     - 1
     - 1
     - both clocks at 20 MHz, reset synchronizers bypassed, clock gates open

The clock gates (``sre_clock_gate``, around sg13g2_slgcp_1) are opened by
either test control.

Port budgets
------------

The block was closed against the external delays below, and the chip must
keep within them. For example, the interconnect must bring ``axi_rdata`` to its
pins within 3.6 ns of the clock edge and must not change it before the
edge, and it has 3.6 ns from the ``axi_araddr`` pins to its registers,
setup included. The minimum delays are 0 ns, so the chip must meet hold on
its side of each pin without help from the block. All inputs were timed as driven by an sg13g2_buf_4.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - ports
     - clock
     - input delay (ns, max and min)
     - output delay (ns, max and min)
     - load
   * - ``axi_*``
     - ``clk``
     - 3.6, 0
     - 3.6, 0
     - 20 fF
   * - ``disp_*``
     - ``clk``
     - 2.8, 0
     - 2.8, 0
     - 20 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20.0, 0
     - 20.0, 0
     - 10 fF
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - 10.0, 0
     - 10.0, 0
     - 10 fF on ``scan_out``
   * - ``scan_in[32]``, ``scan_out[32]``
     - ``ring_clk``
     - 10.0, 0
     - 10.0, 0
     - 10 fF on ``scan_out``
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 8.0 ns from the pin to any flop, not timed to a clock
     -
     -
   * - ``scan_en``, ``test_mode``
     - none
     - constant in each mode
     -
     -

The delays count from the mean clock arrival at the block's port
registers, not from the clock pin, so the block's insertion delay (see the
Liberty views) comes on top of them at chip level. The same delays stand in
both modes. In functional mode the scan ports are not timed, because
``scan_in`` is held at 0 and ``scan_out`` is read only in shift. Every
output except ``scan_out`` comes from a register. Of the 8.0 ns on
``rst_n``, 4.0 ns lie inside the partitions, where in test mode the reset
runs on to the flops.

The least hold slack of the whole block in flat timing, +0.028 ns at the
fast corner, is a path of the top alone, from the AXI read buffer into an
image staging SRAM (run record Flat timing of the routed top). The ports
are not among the five least hold paths of the core clock.

The partitions are inside the block, and the chip does not connect to them.
For the chip team's view, the bus plan (Semnan-SRE bus plan, section Port
budgets) splits each 8.0 ns hop between two levels as 1.4 ns in the sending
partition, 0.1 ns in the 30 um channel and 6.25 ns in the receiving one,
after 0.25 ns of setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - partition ports
     - side
     - budget
   * - ``span_in_*``
     - north
     - input delay 1.5 ns, minimum 0
   * - ``stall_in``, ``ready_in``, ``drain_in_*``
     - south
     - input delay 1.5 ns, minimum 0
   * - ``span_out_*``
     - south
     - output delay 6.35 ns, minimum 0
   * - ``stall_out``, ``ready_out``, ``drain_out_*``
     - north
     - output delay 6.35 ns, minimum 0
   * - ``strip_id``
     - west
     - input delay 1.5 ns, multicycle of 4 for setup and 3 for hold (tied at the top)
   * - ``rst_n``
     - west
     - at most 4.0 ns from the pin
   * - ``scan_in``, ``scan_out``
     - west
     - 15 ns each way on ``clk``

The partition's bus ports are driven by an sg13g2_buf_4 and loaded with
10 fF. In flat timing across both levels a span beat reaches P3 four
cycles after issue, and a stall holds the issue register five cycles after
P3 raises it, within the specification's bound of five cycles for each
(run record Flat timing of the routed top).

Register ring
-------------

The block is node 0x20 on the chip's register ring, addressed by
``ring_in_addr[15:8]``. The ring carries one packet per ``ring_clk``
cycle, and the node passes each packet that is not a request to it on to
``ring_out`` one cycle later. It takes requests addressed to it off the
ring and answers each in the first empty slot that passes. It performs one
access at a time, and a request that meets an open access is answered BUSY
in the slot it came in. Unmapped register indices (0x0D to 0x3F) answer
ERROR. The host starts the engine by writing ``LIST_BASE``, ``LIST_COUNT``
and then ``CTRL.ENABLE``. ``ID`` reads 0x53524501 at 125 MHz and 0x53524502
in the 140 MHz grade from release 1.3.

The specification gives the packet fields in section Top ports, the node,
status codes and registers in section Register ring, and what a reset of
either domain does to an access in section Resets. A request lost to a ring
reset gets no response, so the host must repeat a request that was not
answered.

In releases 1.0 to 1.3, ``STATUS[0]`` falls as soon as the scheduler has
queued the last line, while up to four lines are still to be issued and
their image rows read. A host of those releases must wait four more line
periods after reading 0 before it frees or rewrites image memory, or resets
the engine and its AXI port. From release 1.3.1 on, ``STATUS[0]`` stays 1
until the last line has been issued, as the specification says.

AXI read port
-------------

The port is a 64-bit AXI4 read master on ``clk`` with no write channels.
It issues INCR bursts of at most 16 beats of 8 bytes that never cross a
4 KB boundary. The loader reads the list with ID 0 and the image fetcher
reads image rows with ID 1, and beats of the two IDs may interleave. The
line budget holds with an interconnect that returns one beat a cycle after
a read latency of up to 24 cycles.
``axi_rready`` is raised only while the block can take a beat, so the
interconnect must accept back-pressure. Beats with SLVERR or DECERR are
counted in ``AXI_ERROR_COUNT``, and the data is replaced as the
specification, section AXI use, describes. The port has no ARPROT, ARCACHE,
ARLOCK, ARQOS or ARREGION, so the interconnect supplies their defaults.
``axi_araddr[2:0]``, ``axi_arlen[7:4]``, ``axi_arsize`` (3) and
``axi_arburst`` (1) are constant.

Read latency has no bound, but a slow interconnect delays the display.
Images bring the heaviest traffic. A line with an image is charged 400
cycles of fixed cost (background fill, drain and the image drain charge),
and each beat of an image row costs at least one cycle, so with
``LINE_BUDGET`` at its reset value of 3,960 the scheduler admits at most
3,560 beats of image rows on one line. At the panel's line period of about
3,960 cycles that is 90% of the port's peak rate. Five full-width images
(3,200 beats) are the most that fit on one line. The list itself is at most
4 KB a frame, read during the frame before.

Display stream
--------------

The display stream carries two RGB888 pixels a beat on ``disp_data``, the
even pixel in ``[23:0]``, with ``disp_valid`` and ``disp_ready``.
``disp_sof`` marks the first beat of a frame and ``disp_eol`` the last beat
of each line, and a line is 640 beats. Once asserted, ``disp_valid`` holds
with the same data until ``disp_ready`` is seen. The specification gives
the stream in sections Top ports and Frames.

The block produces no blanking. The timing controller abuts the north edge
and paces the stream with ``disp_ready``. Within a line the beats follow
one a cycle for as long as ``disp_ready`` is high, so a gap can only come
between lines, when rendering has fallen behind. The engine renders up to
two lines ahead. At 60 Hz the panel takes a line once in about 3,960
cycles, with 526 line periods a frame (Semnan-SRE plan, section Line budget
and cost). With the display paced that way, lines costed at the full budget
did not underflow the stream (run record Image lines at the line budget).

Power
-----

The block's supply pins are its TopMetal2 straps, 4.0 um wide, which run
east to west over the whole die. Each net has a strap at a 60 um pitch, and
VDD and VSS alternate 30 um apart. Below them the top's grid has Metal1
rails, Metal4 straps (1.8 um at a 75.6 um pitch), Metal5 straps and
TopMetal1 straps (2.2 um at a 75.6 um pitch). The TopMetal2 straps also
join the partitions' TopMetal1 supply pins. The SRAMs' VDDARRAY is joined
to VDD inside the block, so the block has one supply pair.

The specification's limit of 2.5% static drop per rail is shared between
the levels, because their drops add: 1.5% for the top grid, from the
block's pins to the partitions' pins and the strip's cells, and 1.0% for
each partition, from its TopMetal1 pins to its cells. Both shares are
measured from the pins inward, so the chip's drop up to the TopMetal2
straps comes on top of them.

Sign-off fed each grid as an ideal source at all its top-layer pin shapes
and read 0.12% at the top and 0.15% in a partition (run record Release 1.0
from a clean checkout). Because no chip feeds a block that way, the top's
drop was analysed again on the released layout with two sparse feeds,
a ring at the west and east ends of the straps that reach the die edge,
and a 200 um array of 8 x 20 bumps with VDD and VSS in a checkerboard (run
record Top static IR drop with a chip feed). The partitions were taken by
their views, at the power of their own sign-off run.

.. list-table:: Worst static drop of the top (limit 1.5%)
   :header-rows: 1
   :widths: 34 16 16 34

   * - feed
     - VDD (%)
     - VSS (%)
     - worst at the partitions (mV)
   * - all pin shapes, as in sign-off
     - 0.126
     - 0.118
     - 0.48
   * - ring at the strap ends
     - 0.217
     - 0.207
     - 1.53
   * - bumps at a 200 um pitch
     - 0.164
     - 0.175
     - 1.28

The worst cells are in the north strip in every run, where the top's own
cells draw their current through the strip's grid. With the ring, the
sparsest feed that was run, the top stays at 0.22% of its 1.5%, and with
the partition's 0.15% the block comes to about 0.37% of the 2.5% per rail.
The feed points are ideal sources, so the drop in the bumps, the package
and the chip's grid up to the straps comes on top. Note that three straps
stop short of a die edge (VDD at y = 6 um and 750 um, VSS at y = 1,474 um),
so a ring feeds them at one end or not at all, and they take their current
through the rest of the grid. The same record gives 157.7 mW on the
workload at the typical corner, 30.0 mW of it in each partition.

Metal fill
----------

The block is handed over unfilled. Neither level's GDS holds fill shapes,
and sign-off checks no metal density. The kit's density rules, run on both
levels' GDS, fail only minimums, and no layer or window is over a maximum,
so fill can mend every failure (run record Metal density of both levels).
The top's GDS holds the partitions and the SRAMs, so its figures are those
that the chip's density check will see over the block's area:

.. list-table:: Density of the top's latest layout against the kit's minimums
   :header-rows: 1
   :widths: 16 18 14 22 30

   * - layer
     - minimum (%, whole and window)
     - whole (%)
     - worst 800 um window (%)
     - fill to reach the whole minimum (um2)
   * - Metal1
     - 35, 25
     - 32.28
     - within limits
     - 188,700
   * - Metal2
     - 35, 25
     - 20.83
     - 14.94
     - 983,700
   * - Metal3
     - 35, 25
     - 24.57
     - 19.13
     - 723,700
   * - Metal4
     - 35, 25
     - 24.37
     - 18.04
     - 738,000
   * - Metal5
     - 35, 25
     - 22.99
     - 15.58
     - 833,200
   * - TopMetal1
     - 25, none
     - 9.58
     -
     - 1,070,000
   * - TopMetal2
     - 25, none
     - 13.85
     -
     - 773,900

Activ (35.14%) and GatPoly (18.14%) need no fill, although Activ meets its
minimum by only 0.14 points. The fill must also bring every window to 25%
on Metal2 to Metal5, which takes 10.1 points of Metal2 in the worst window,
(399.76, 2799.78) to (1199.76, 3599.78) um over the south of the north
strip, so it must go where the metal is sparsest and not only where there
is room. Fill adds capacitance that the block's parasitics do not hold, so
the block's timing must be checked again with the chip's fill in place.

Scan
----

The block has 33 scan chains, one for each bit of ``scan_in`` and
``scan_out``. Bits 23 to 0 pass to the partitions, six to each (partition
k on bits 6k + 5 to 6k), bits 31 to 24 are the top's core chains and bit 32
is the ring domain's chain. No chain crosses between the clocks. The
layout stitches the chains by location, so the order of flops can change
when a level is laid out again.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 18 34

   * - bits
     - clock
     - chains
     - flops a chain
     - flops
   * - ``[23:0]``
     - ``clk``
     - 24
     - 724 or 725
     - 4,346 in each partition
   * - ``[31:24]``
     - ``clk``
     - 8
     - 618 to 621
     - the top's core logic
   * - ``[32]``
     - ``ring_clk``
     - 1
     - 148
     - the ring node

The lengths are those that the released layouts recorded when they
stitched the chains (run record Hand-off views and their checks), with
chain 26 at 621 flops since the 1.1 ECO put its two registers on it. Each chain is a plain
shift register, without lockup latches, so a bit reaches ``scan_out``
after as many shift clocks as its chain has flops. A full load of the
longest chain takes 725 shifts, 36.25 us at 20 MHz.

The scan shift check drives the protocol as follows. ``scan_en`` and
``test_mode`` are 1, and both resets are held high. Both clocks run at
50 ns (the check drives ``ring_clk`` from the same source as ``clk``).
``scan_in`` changes and ``scan_out`` is sampled at the falling edge, half a
cycle away from the shifting edge. A walking one measures each chain's
length against the layout's record, and an alternating pattern must come
out unchanged. The release run passed this check on all 33 chains of the
top's routed netlist (run record Whole sign-off runs of both levels,
section Release run from a clean checkout). Capture, with ``scan_en`` low,
is not a constrained mode (see Open items).

The order of the flops in each chain, from ``scan_in`` to ``scan_out``,
is written in the hand-off package's scan description (see Hand-off
views). In the latest layouts no flop lies behind an odd number of
inverters, so no chain inverts its data (run record Hand-off views and
their checks).

SRAM test pins
--------------

Each of the 26 SRAMs sits behind a wrapper that ties its DLY pin (``A_DLY``,
and ``B_DLY`` on the two-port macros) to 1, as the datasheets require, and
all BIST inputs to 0. With ``A_BIST_EN`` and ``B_BIST_EN`` at 0 the macros
take their functional pins. The write ports' bit masks are all ones.

.. list-table::
   :header-rows: 1
   :widths: 40 36 10 14

   * - macro
     - use
     - count
     - level
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - header store
     - 4
     - top
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - bucket heads
     - 2
     - top
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - links and costs
     - 2
     - top
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - image staging
     - 2
     - top
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - line buffers
     - 16
     - 4 in each partition

No pin of the block reaches the BIST ports, so the chip cannot test the
SRAMs through them. Scan covers the logic around the macros but not their
arrays.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
each named after its design (``sre_top`` or ``sre_strip``). Every view comes
from the files that the last final stage of its level left, so the GDS,
DEF, netlist, parasitics and timing views of a level describe one layout.
The rule starts no layout stage. It stops when one of those files is
missing or older than the level's database, and it writes the timing views
again when they no longer match the final DEF. The top's database refers to
the partition, so the partition's views are handed off too, and the rule
fails unless the top was laid out against them as they are. The views must
come from layouts that ended in SIGNOFF PASS, and the README names the
commits that they were built from.

In the layouts that the current checkout builds, the parasitics count
each via at the technology LEF's resistance, as sign-off's extraction
does; those of releases 1.0 to 1.3.2 do not (section Layouts of releases
1.0 to 1.3.2).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``sre_LEVEL.gds``
     - the full layout. The top's GDS holds the four partition copies and all
       26 SRAMs as cells with their own layout, not as references.
   * - ``sre_LEVEL.lef``
     - the abstract: outline, pins with their shapes and obstructions
   * - ``sre_LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models in functional mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C), written without port drivers
   * - ``sre_LEVEL.def``
     - the routed database
   * - ``sre_LEVEL.v``
     - the netlist after routing. The top's netlist instantiates
       ``sre_strip``, whose netlist is ``sre_strip.v``.
   * - ``sre_LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics for each sign-off corner
   * - ``sre_LEVEL_func.sdc``, ``_shift.sdc``
     - the constraints of the functional and scan shift modes
   * - ``sre_LEVEL_scan_chains.csv``, ``_scan_order.csv``
     - the scan chains and the order of their flops
   * - ``sre_handoff.sha256``
     - every other file with its SHA-256 checksum, after the commit the
       views were built from
   * - ``logs/``
     - logs of the model writer, the constraint writer and the scan trace

The kit has one set of extraction rules, and it is nominal. Sign-off times
the slow corner with that extraction's capacitance scaled by 1.12 and the
fast corner with it scaled by 0.88, and resistance stays nominal at both.
The typical SPEF is therefore the extraction as it is, and the slow and fast
files differ from it only in their ``*C_UNIT`` line (1.12 and 0.88 PF), which
scales every capacitance in the file.

The hand-off writes the timing models of both levels itself, one corner to
a session, so that no corner's delays reach another corner's model. Each
corner's model is written from that corner's SPEF in the package, so the
slow and fast models see the capacitance that sign-off times those corners
with. The constraints are read without port drivers, because a driver on
the clock port would be counted into every arc. The top's models read the
partition by the package's model of the same corner, and the top's LEF and
models come from the database of the handed-off top, which includes the
1.1 ECO. The partition's LEF is the abstract that the top was laid out
against. With the typical SPEF the models equal the flow's own views byte
for byte. In release 1.0 all three models were written from the nominal
extraction, and the partition's slow model was up to 0.127 ns optimistic
in setup on the drain chain (run record Hand-off views of release 1.1).

Each SDC file was written by the timer after it had read the project's
constraints in that mode on the routed layout with its parasitics. It holds
plain SDC, with no mode variable and no helper script. The port budgets
count from the mean clock arrival at the registers, so each
``set_input_delay`` and ``set_output_delay`` names the register clock pin
nearest that mean (``-reference_pin``). These pins belong to this layout,
and the files must be read with the handed-off netlists.

In the scan description, ``_scan_chains.csv`` has one line per chain with
its ``scan_in`` and ``scan_out`` ports, clock, length and count of
inverting cells, and at the top the partition copy that the chain passes
through. ``_scan_order.csv`` lists every flop, with position 1 next to
``scan_in``. A flop's ``inverted`` column is 1 where an odd number of
inverters lies between ``scan_in`` and its scan input. At the top, chains 0
to 23 run through the partition copies, and their flops are named
``g_strip[k].u_strip/FLOP``.

The listing starts with ``# commit`` and the commit's hash, and where the
work tree differed from that commit, one ``# differs from the commit`` line
for each file. ``grep -v '^#' sre_handoff.sha256 | sha256sum --check``
verifies a copy of the folder.

What was checked
~~~~~~~~~~~~~~~~

``make handoff-check`` runs the checks below on ``build/handoff``, and each
check has a target ending in ``-bad`` that feeds it a faulty input and must
fail. The run record Hand-off views and their checks gives the figures, on
the released layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - view
     - checked, and how
     - not checked
   * - GDS
     - Every cell under the top cell is defined and holds layout, except
       the SRAM kit's empty bit-cell placeholders, and the partition and
       each SRAM macro are placed with shapes of their own.
     - DRC and LVS, which sign-off runs on the layout.
   * - LEF
     - The outline (SIZE and origin) equals the DEF's die area, and every
       pin has the same name, direction, use, layers and shapes, to the
       database unit, as in the DEF.
     - Obstructions and antenna figures. The supply pins carry shapes on
       Metal1 and Metal5 as well as the TopMetal2 straps, as in the DEF,
       and the chip must connect on TopMetal2 alone.
   * - Liberty
     - The top is timed once with the partition as its model and once
       flat, with that corner's parasitics on both sides, and the worst
       setup and hold slack through 18 ports of every copy must agree
       within 0.10 ns, at all three corners. They agreed within 0.017 ns.
     - Scan shift mode, the reset, strip index and scan ports, and the
       top's own models, which no level above reads yet.
   * - DEF, netlist
     - The scan chains are traced in the final database and must equal the
       stitcher's record.
     - The netlist against the DEF or the GDS. Sign-off's LVS and the
       equivalence proof cover the layouts they ran on.
   * - SPEF
     - The rule checks the ``*C_UNIT`` line of each file it writes. Read
       back once in the timer, the partition's ``rst_n`` net had 1.12 and
       0.88 times its typical wire capacitance within rounding.
     - The files against sign-off's own extraction, which adds its own via
       resistances.
   * - SDC
     - Each file, read with no mode variable, gives the same setup and hold
       WNS and TNS, clocks and ``check_setup`` report as the project's
       constraints read in that mode.
     - Other timers than the one that wrote the files.
   * - scan description
     - Every chain is traced from its ``scan_in`` port through buffers,
       inverters and scan flops to a ``scan_out`` port, on one clock and
       with every scan enable from ``scan_en``. Its ports, clock, length
       and end flops must equal the stitcher's record, and every scan flop
       must lie on exactly one chain.
     - Shifting. The scan shift simulation covers that.
   * - listing
     - Every file in the folder is listed once, nothing is listed that is
       absent, and every checksum holds.
     - Whether the listed commit rebuilds the same files.

On the released layouts, sign-off passed at both levels DRC (with the
kit's extra rules in the whole runs, without them in the release run) and
LVS on the GDS, timing in both modes at the slow, typical and fast corners
on the netlist and extracted parasitics, and the testbench on the
netlists (run records Whole sign-off runs of both levels and Release 1.0
from a clean checkout).
The equivalence checker proved both routed netlists equal to the RTL.

Open items
----------

* The Liberty models hold functional mode only. No chip-level tool has
  read the views yet, so whether a chip router joins the supply on TopMetal2 alone,
  and not on the Metal1 and Metal5 shapes of the supply pins, is open.
* The static drop with a chip feed rests on ideal sources at the feed
  points and on an assumed bump array, since the chip's bump map is not
  known. Only static drop at the typical corner was analysed, not dynamic
  drop or current density.
* The block fails the kit's minimum metal density until the chip fills
  it. No fill was generated, so neither the fill's DRC nor its effect on
  timing was checked. Sign-off's DRC treats the SRAMs and, at the top, the
  partition as black boxes. The partition's layout passed DRC and LVS in
  its own sign-off, and the SRAM macros are taken as the kit gives them.
* The constraints hold functional and shift modes only. Capture, with
  ``test_mode`` high and ``scan_en`` low, is not a timed mode, and the
  SRAM arrays have no test path at the block's pins.
* Sign-off's comparison of the top's netlist with its RTL rests on random
  cycles for 15 of its compare points (the image fetcher's row counters).
  The equivalence checker proves the whole routed netlist.

The 140 MHz grade (release 1.2)
-------------------------------

The grade is a drop-in for release 1.1: the same outline, ports, pin
shapes and pin order, laid out again at 7.14 ns. Its hand-off package is
built by ``make g140-handoff`` into ``build/handoff140``, with the same
files and checks as 1.1's. Figures name their runs in the run record The
140 MHz grade.

* Clock: ``clk`` at 7.14 ns (140.06 MHz) in ``func``; uncertainty, OCV,
  the shift and ring clocks and every other limit as at 125 MHz.
* Port budgets: the chip keeps 3.6 ns for AXI and 2.8 ns for the display
  port, as at 125 MHz, so the block's share falls to 3.54 and 4.34 ns
  before uncertainty.
* Line budget: the largest ``LINE_BUDGET`` is 4,437 cycles (the
  specification, section Register ring). Six full-width images fit a line;
  the image reads then reach 4,037 beats a line, 91% of the port's peak,
  about 1,019 MB/s of 1,120 MB/s (run record Budget run of the 140 MHz
  grade). An interconnect that cannot give that rate underflows the
  display at this budget.
* Power: the block reads 174.5 mW on the workload at the grade's clock
  (157.7 mW at 125 MHz), each partition 33.1 mW of it (30.0 mW). Static IR
  drop: partition 0.20%, top 0.14%, against 1.0% and 1.5%.
* SRAM clock offsets at the top, slow corner: the image staging read
  clocks arrive 1.02 and 1.16 ns, and the bucket heads 0.55 and 0.64 ns,
  ahead of the registers that capture their data; the header and link
  stores are within 0.08 ns of theirs. The staging write clocks stay on
  the tree. The top's tree has an insertion delay of 2.08 to 2.56 ns and
  0.48 ns of skew. The partition's SRAMs are on its tree, within 0.07 ns
  of their registers.
* Spare cells for metal-only ECOs: islands of two ``sg13g2_inv_2``, two
  ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one
  ``sg13g2_buf_2``, one ``sg13g2_buf_4`` and one scan flop
  ``sg13g2_sdfrbp_1``, spread evenly over the core and placed before the
  clock tree: 30 islands (300 cells) in each partition and 40 (400 cells)
  at the top, about 1% of the cells. Their inputs are tied low by
  ``sg13g2_tielo`` cells on nets named ``spare_low_*``, and each flop's
  clock pin is on ``clk``. An ECO names the spare instances (``spare_*``),
  disconnects their inputs from the tie nets, connects them to the nets of
  the change in the database, destroys the wires of the touched nets and
  routes them again incrementally, so that no base layer changes.
* Supply straps and pins: as in release 1.1. Every TopMetal2 strap of
  ``VDD`` and ``VSS`` ends where 1.1's does, and both supply pins have
  1.1's shapes in 1.1's order (``make g140-abstract-same`` compares the
  grade's abstract with 1.1's, supply pins included), so the chip's grid
  joins either grade at the same places, and the three straps that stop
  short of a die edge in 1.1 (see Power above) stop short in the grade
  too. Below TopMetal2 the grade's grid follows its own partition's
  obstructions, and differs from 1.1's in places that no pin shows.
* Scan: the grade's chains are as in 1.1 (6 in each partition, 33 at the
  top), and the spare flops are on no chain. ``scan_en`` reaches its
  5,110 loads at the top through 918 buffers and inverters, 14 deep at
  the median and up to 34 (1.1's top: 914, up to 27), so the chip's
  tester should allow the shift clock's full period for it (the shift
  mode meets timing with +1.21 ns at the slow corner).

Engine ID (release 1.3)
-----------------------

Release 1.3 is release 1.2 with one change: the 140 MHz grade reads ``ID`` =
0x53524502. ``ID[7:0]`` names the clock grade, and firmware reads it once
after reset to choose the largest ``LINE_BUDGET`` and the peak AXI read
rate that it plans for (specification, section Engine ID):

=========  ==========================  ==============  ======================
release    ``clk``                     ``ID``          largest ``LINE_BUDGET``
=========  ==========================  ==============  ======================
1.0, 1.1   8.0 ns (125 MHz)            0x53524501      3,960
1.2        7.14 ns (140.06 MHz)        0x53524501      4,437
1.3        7.14 ns (140.06 MHz)        0x53524502      4,437
=========  ==========================  ==============  ======================

``ID`` is read over the register ring like any register, at byte address
0x00 of node 0x20. A chip with release 1.2 cannot be told from one with 1.1
by ``ID``; firmware that must run on it needs another source for the
grade.

The change is metal-only on 1.2's routed top. Every cell, fill cell, tie
cell and antenna diode keeps its master and place, the partition is 1.2's,
and the outline, pins, pin order, supply shapes, scan chains and scan
description are 1.2's (``make id-abstract-same id-scan-same``). The masks
that change are Metal1 to Metal5 and Via1 to Via4 at the top; every base
layer, TopMetal1, TopVia1, TopMetal2, TopVia2 and everything inside the
partition are 1.2's (``make id-masks``). The hand-off package is built by
``make id-handoff`` into ``build/handoff140id`` and checked like 1.2's.

The logic takes 15 spare cells of the top in five islands (run record
Release 1.3 ECO: the grade's engine ID): five ``sg13g2_nor2_1``, four
``sg13g2_nand2_1``, two ``sg13g2_inv_2``, two ``sg13g2_mux2_1``, one
``sg13g2_buf_2`` and one ``sg13g2_buf_4``, in islands 29, 36, 37, 38 and 39
of the north strip. Spares left after 1.3:

==============  ======================  ======================
cell            top (40 islands)        each partition (30)
==============  ======================  ======================
inv_2           78 of 80                60
nand2_1         76 of 80                60
nor2_1          75 of 80                60
mux2_1          38 of 40                30
buf_2           39 of 40                30
buf_4           39 of 40                30
sdfrbp_1        40 of 40                30
==============  ======================  ======================

A spare whose pins lie under another net's Metal2 wire, or beside its
Metal1, could not be reached by three new nets at once; 145 of the top's
400 spares are so placed. The next change should expect to pass those
over, as 1.3 did.

Repairs (releases 1.3.1 and 1.3.2)
----------------------------------

Release 1.3.1 is release 1.3 with three faults of the RTL mended, and
release 1.3.2 is 1.3.1 with a fourth mended; each has its top laid out
again on the grade's partition. Function, ports, outline, pins, pin order,
supply pins and ``ID`` (0x53524502) are 1.3's, and the top's abstract
equals 1.2's (``make repair-abstract-same``). What the chip sees change:

* ``STATUS[0]`` stays 1 until the last line of the last frame has been
  issued, as the specification says. Firmware that waits for it before it
  frees image memory or resets the engine no longer needs the four line
  periods that 1.0 to 1.3 need (section Register ring above).
* The ring node synchronizes the fall of ``rst_n`` as well as its release,
  so it sees a core reset two or three ring cycles after the pin falls. A
  response that leaves before then carries the answer that the core gave
  before the reset (specification, section Resets).
* From 1.3.2 on, a request that the node takes before it has seen a short
  core reset and its release is answered BUSY and not performed, so a host
  that sets the engine up afresh after a BUSY answer finds every register
  at the value that it was told (section Clocks, resets and modes above).
* A core reset of any length may be applied in simulation. The bus
  latency assertions at the end of ``sre_top`` no longer fire on a pulse
  shorter than two cycles.
* The 1.3.2 top is a new layout, so its scan chains, timing and views are
  its own. The clock reaches the top's registers at 2.158 ns mean at the
  slow corner and 0.954 ns at the fast one (1.3: 2.196 and 0.888 ns;
  ``make repair-clock-report``), since the trunk is again built from
  inverters as in 1.3. The hand-off package is built by ``make
  repair-handoff`` into ``build/handoff140repair`` and checked like 1.2's.

Power and area recovery (release 1.4)
-------------------------------------

Release 1.4 is the 140 MHz grade laid out again on new base layers for
power. Its sources now hold the repairs of release 1.3.1, but its layouts
and figures below were made before them. Its function, ports, outline, pins, pin order, supply pins and
``ID`` (0x53524502) are release 1.3's, so firmware and the chip's wiring
see no change. The RTL gates the clock of registers that hold, loads the
SRAMs' capture registers only after a read and keeps idle SRAM ports quiet
(run record Release 1.4: power and area recovery of the grade). Every port
of ``sre_top`` equals 1.3's in every cycle of the bench's runs and of the
budget run. The hand-off package is built by ``make lp-handoff`` into
``build/handoff140lp`` and checked like 1.2's.

* Power on the sustained workload at 7.14 ns, typical corner: 117.1
  mW for the block, 6.7 mW of it in the top's own cells and
  27.6 mW in each partition (1.3: 174.5, 42.2 and 33.1 mW). The
  chip's supply and package, planned for 157.7 mW, now have margin.
* Clock arrival at the port registers: the mean arrival of ``clk`` at the
  top's registers is 3.033 ns at the slow corner and
  1.171 ns at the fast one, against 2.196 and 0.888 ns in 1.3. The
  hand-off Liberty views agree: their clock-to-output delays are
  0.73 ns longer at the slow corner and 0.25 ns at the fast
  one. The port budgets are met from that later arrival, so the block's
  outputs change that much later after the clock pin and its inputs must
  be held that much longer. This misses the 0.10 ns that the drop-in asks
  for, and the chip's budgets must allow for it until a later release
  pulls the tree back.
* Scan enable settles within 4.5 ns of the ``scan_en`` pin at
  every flop at the slow corner (3.39 ns at the top's own flops,
  1.79 ns to the partitions' pins and 2.68 ns inside a
  partition), far inside the shift clock's 50 ns.
* Resets and scan enable reach their loads through planned buffer trees
  of at most five levels and eight loads a buffer: at the top the core
  reset through 182 buffers, the ring reset through 24 and
  ``scan_en`` through 792 (1.3: 918 buffers, up to 34 deep);
  in each partition the core reset through 35 and ``scan_en`` through 710.
  Each tree has a chain of its own down the side channel to the four
  partitions' pins.
* Spare cells: the islands are 1.2's (40 at the top, 30 in each partition,
  the same cells). Every one of them is free for a metal-only change: no
  other net's Metal2 lies over a spare's pin and no other Metal1 within
  0.3 um (1.3: 145 of the top's 400 were passed over). The tie nets are
  routed last, inside islands that no other net enters.
