Semnan-SRE plan
===============

Semnan-SRE is the scanline render engine of an HMI graphics controller. It
renders a display list of up to 256 objects (antialiased rounded rectangles,
gradients and ARGB8888 images) into the 1280x480 display stream of the panel,
in IHP SG13G2 at 125 MHz. The design has two levels. The top ``sre_top``
holds the shared logic and ten SRAMs in a strip along the north edge, and the
partition ``sre_strip`` is placed four times in a column below it. Copy k
(P0 at the top of the column to P3 at the foot) owns pixels 320k to
320k + 319 of every line.

What the ports and registers show is given in the specification (Semnan-SRE
interface). Where the layout replaced a first estimate, the section gives
what was built and why, and names the run record (by its title) or the
sign-off run that gave the figure.

How a line is rendered
----------------------

The host writes the display list into system memory and points the engine
at it through the register ring. One frame ahead of the display, the loader
reads the list over AXI into one bank of the header store and sorts the
objects by its first line into linked lists (a bucket head per line, a link
per object). Beside each link it stores the object's cost, which the
scheduler uses to keep each line within its budget.

For each line the scheduler first costs the line one line ahead, then the
active-list unit drops the objects that have ended and admits the new ones.
The span generator walks the active list in index order and turns each
object into one span beat, or into one beat per pixel pair for an image. All
beats leave from one issue register onto the span bus, which runs down the
column. Each partition keeps the beats that touch its strip in its span FIFO.
Its decode clips a beat to the strip and sweeps it across the lanes, four
pixels per cycle, and each lane blends its pixel into its line-buffer
SRAM. A LINE_END beat marks the line finished in all partitions.

Finished lines travel back up as drain answers. The top sends drain requests
down the span bus, the partition that owns the pixels answers on the drain
chain, and the answers reach the display FIFO and the display stream in
request order.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - unit
     - level
     - job
   * - ``sre_loader``
     - top
     - reads the list, fills the header store, builds the bucket lists and stores each object's cost
   * - ``sre_active_list``
     - top
     - up to 128 active objects in flops, sorted by index, one insert or removal per cycle
   * - ``sre_scheduler``
     - top
     - costs and admits lines up to three ahead of the line being issued, and decides which new objects are admitted or held
   * - ``sre_span_gen``
     - top
     - turns an active object and the line number into a span beat, or an image row into pixel-pair beats
   * - ``sre_image_fetch``
     - top
     - fetches the image rows of the next line into the staging ring
   * - ``sre_axi_rd``
     - top
     - AXI read master shared by the loader and the image fetcher
   * - ``sre_issue``
     - top
     - the issue register, the stall register and the head of the span bus
   * - ``sre_disp_out``
     - top
     - drain requests and their credits, the display FIFO and the display stream
   * - ``sre_ring_node``, ``sre_regs``
     - top
     - the ring node in the ring domain and the registers in the core domain
   * - ``sre_bus_stage``
     - strip
     - the input register of the span bus and the stall, line-ready and drain registers
   * - ``sre_span_fifo``
     - strip
     - 16 beats for this strip
   * - ``sre_span_decode``
     - strip
     - clips a beat to the strip and sweeps it across the lanes
   * - ``sre_lane``
     - strip
     - coverage, color and blend of every fourth pixel, with a read-modify-write of its SRAM
   * - ``sre_drain``
     - strip
     - counts drain requests and answers those of this strip

Span bus and stall
------------------

The span bus carries a 128-bit beat with its valid, and the drain request
with its slot, 132 wires in all. The statement of work planned about 200
bits, a command beside two image pixels. A beat here carries a command or a
pixel pair, never both, which keeps about 1,200 flops out of each
partition's FIFO and bus registers and 72 wires out of its corridor, and
costs at most one issue cycle for each shape on a line with an image (the
bus plan, section Span bus width). Each partition registers it once at its
north edge, so a beat in the issue register in cycle t is in Pk's input
register in cycle t + 1 + k, and in P3's in cycle t + 4. The statement of
work allows 5.

A partition raises its stall when its FIFO has 11 or fewer free entries. The
stall is registered in each partition on its way up and once more in the
top, so it holds the issue register 5 cycles after P3 raises it. We size the
FIFO from these two bounds. When the stall rises, the beats still to come are
those in the issue register and the input registers down to P3 (five as
built, six if the span bus used its full 5-cycle bound) and those issued
before the stall arrives (five). That is 10 as built and 11 at the bounds,
so a threshold of 11 free entries cannot lose a beat. We make the FIFO 16 deep, so
five beats are still queued when the stall rises and the lanes keep working
on shape beats while the bus restarts. Image beats take one cycle each, so
a partition can run out of queued pairs and idle for a few cycles before
the bus delivers again. The review of the span bus found about 7 such
cycles for each backlog, which the image drain charge of section Line
budget and cost covers (run record Span bus review: lane groups and wide
images). Flat timing of the signed-off layouts found these
register counts, four for a beat and five for a stall, with every hop
meeting the clock (run record Flat timing of the routed top).

The stall holds only span beats. The bus registers advance every cycle, and
drain requests travel in them without being held, because they take no FIFO
entry.

Drain
-----

Request n of a line asks for pixels 2n and 2n + 1, and partition k answers
requests 160k to 160k + 159. An answer leaves Pk's drain register d cycles
after the request reaches Pk's input register, and each partition registers
the drain chain once. An answer from Pk therefore reaches the top 2k + 2 + d
cycles after its request was in the issue register. The partition RTL has
d = 4: one cycle decodes the request and registers the read address, two
cover the SRAM access and its capture register at the macro, and the last is
the drain register.

.. list-table:: Drain timing with d = 4, request in the issue register in cycle t
   :header-rows: 1
   :widths: 16 28 28 28

   * - strip
     - request in input register
     - answer in its drain register
     - answer in the top
   * - P0
     - t + 1
     - t + 5
     - t + 6
   * - P1
     - t + 2
     - t + 6
     - t + 8
   * - P2
     - t + 3
     - t + 7
     - t + 10
   * - P3
     - t + 4
     - t + 8
     - t + 12

Within a line the answers arrive in request order, because a later request
always goes to the same or a farther strip. The arrivals lose two cycles at
each of the three strip borders, so the display FIFO starts a line only when
7 of its beats are in hand. After that the line streams at one beat per
cycle while ``disp_ready`` is high.

Credits keep the display FIFO from overflowing. A credit is taken when a
request is decided and comes back when its beat leaves the FIFO. Between the
two lie the request register ahead of the issue register, the 12 cycles of
P3's answer, the FIFO write and the move to the output register, 15 cycles
in all. With 16 credits (and a FIFO of 16 beats) one credit is spare, and the
requests do not wait for credits while ``disp_ready`` is high.

At each line turn the top leaves 12 cycles without drain requests, equal to
P3's answer latency. All answers of line N are then in the top before the
first request of line N + 1 leaves. The gap covers two needs with room to
spare:

* P3's last answers pass P0's drain register 11 cycles after their request
  and P0's first answers of the next line enter it 5 cycles after theirs, so
  6 empty cycles keep them apart.
* Line-ready settles 9 cycles after the last request of a line. The request
  is in P3's input register after 4 cycles, P3's flag changes after 5, and
  the flag then passes the ready registers of P3, P2, P1 and P0.

A partition's flag drops as soon as the line's last request reaches its
input register, not when the answer leaves. The read that request starts is
done long before the fill of line L + 3, which follows it down the bus,
reaches the same address.

A drain read takes port A of the lanes. It costs nothing where the lanes
write without reading (fills and opaque spans with full coverage), but it
holds the strip for one cycle where it meets a blend read. To keep that cost
within the line overhead, a partition reads all four lanes on each even
request (pixels 4m to 4m + 3) and answers the odd request from a register,
as the partition RTL does. A strip then makes 80 drain reads per line
instead of 160.

Line budget and cost
--------------------

The 16 lanes blend 16 pixels per cycle, so a full-width opaque layer takes
1280 / 16 = 80 cycles. The statement of work gives about 3,960 cycles per
line. At 60 Hz a frame lasts 125 MHz / 60 = 2,083,333 cycles, so this is a
frame of 526 line periods (480 visible and 46 of vertical blanking).

Each line carries a fixed overhead of 160 cycles, which is the background
fill (80 cycles) and the drain reads that can hold the strip (80). The
budget therefore admits (3,960 - 160) / 80 = 47 full-width opaque layers on
a line without images. ``LINE_BUDGET`` resets to 3,960.

The loader gives each object a cost in units of 4 cycles, so that 8 bits
beside the link reach 1,020 cycles. A shape costs the lane groups that it
touches in its busiest strip, because a partition sweeps LANES pixels a
cycle from a multiple of LANES. An image costs its width over two, because
its beats carry two pixels and take the whole bus. A width above 2,040 is
taken as 2,040, since no pixel past that can reach the screen, so that an
image fits the 8-bit cost. Some examples with LANES = 4:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - object
     - cost (units)
     - cycles
   * - full-width rectangle
     - 20
     - 80
   * - rectangle 100 pixels wide inside one strip
     - 7
     - 28
   * - rectangle 128 pixels wide from pixel 1
     - 9
     - 36
   * - rectangle of one pixel
     - 1
     - 4
   * - full-width image
     - 160
     - 640

A line that holds an image pays 240 cycles more, once. Each partition reads
its line buffer for 80 cycles of every line to drain the line before, and
each read holds its lanes for a cycle. Shape beats go to all four partitions
at once, so their drain holds overlap and the line loses 80 cycles, which
the fixed overhead covers. Image beats feed one partition at a time, so the
holds of each partition stall the issue in turn, and the line can lose
4 x 80 = 320 cycles. The 240 cycles are the drain reads of the other three
partitions.

A line with a full-width image under 20 full-width translucent rectangles
costs 160 + 240 + 640 + 1,600 = 2,640 cycles and is admitted whole. Five
full-width images and four full-width rectangles cost 160 + 240 + 3,200 +
320 = 3,920 cycles, which is about the largest image share that the budget
admits. The smallest cost of 4 cycles also bounds the span generator, which
must turn out a beat every 4 cycles for a line of small objects.

The 140 MHz grade of release 1.2 drives the same panel, so its line period
is 140.056 MHz / 60 / 526 = 4,437.8 cycles and its largest ``LINE_BUDGET``
is 4,437. That admits six full-width images on a line, and six images with
two full-width rectangles cost 160 + 240 + 3,840 + 160 = 4,400 cycles.

When the next line's cost would exceed ``LINE_BUDGET``, the scheduler holds
that line's new objects in the order of the specification, section Cost and
admission. Objects already active are never held, so a line can still
overrun when its continuing objects alone exceed the budget. The engine
renders up to two lines ahead of the display, so a heavy line can borrow
time from the lighter lines around it.

The testbench's budget run costs every line of its frames at exactly 3,960
cycles, with five full-width images, four full-width shapes and a 160-pixel
shape. With the display always ready its worst line period is 3,731 cycles,
229 cycles below the budget, and with the display paced as the panel paces
it, one line every 3,960 cycles, the display never underflows (run record
Image lines at the line budget). The panel takes line k of a frame k line
periods after the cycle in which the frame's first beat is first valid, and
its 640 beats one a cycle. A line of four full-width images costs
2,960 cycles and takes 2,730 to 2,734 (run records Image fetch read-out
queue and Image lines at the line budget). Under the cost rule of the RTL
freeze that line cost 2,720. The budget run's scene then held five
full-width images, seven full-width shapes and the 160-pixel shape. With the
display always ready its worst line took 3,971 cycles, and with the paced
display it underflowed from the second line (run record Image lines at the
line budget).

Line buffers
------------

Each lane has one two-port SRAM that holds a ring of three lines. Slot s
(the line number modulo 3) holds the lane's pixels of one line, at address
s * 80 + x / 4 for LANES = 4. Port A reads (blend or drain), and port B
writes. The lane forwards a write still in its pipeline to a following read
of the same address, so the SRAM never sees a read and a write of one
address in one cycle.

Three lines are the fewest that let the renderer run ahead. While line L is
drained, line L + 1 can be finished and waiting and line L + 2 can be
rendered. The fill of line L + 3 waits for the last drain request of line L.
With two slots the renderer would stop on each line until the display had
taken the previous one. The ring fits each allowed lane count:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - LANES
     - words per line
     - words for three lines
     - macro
   * - 2
     - 160
     - 480
     - 2P_512x32
   * - 3
     - 107
     - 321
     - 2P_512x32
   * - 4
     - 80
     - 240
     - 2P_256x32
   * - 5
     - 64
     - 192
     - 2P_256x32

A fourth line would not fit the 256-word macro at four lanes (320 words).

LANES is 4. In the trial synthesis a partition came to 24,440 cells at four
lanes and 16,316 at two (run record Trial synthesis and the lane count).
Four lanes bring the whole design nearest the planned 120,000 cells, and two
would halve the throughput below the 16 pixels per cycle that the display
needs. The partition RTL takes only a lane count that is a power of two and
divides the strip, so three and five lanes were not synthesized.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - clock
     - port
     - functional
     - scan shift
     - logic
   * - core
     - ``clk``
     - 8.0 ns
     - 50 ns
     - everything but the ring node, at both levels
   * - register ring
     - ``ring_clk``
     - 50 ns
     - 50 ns
     - ``sre_ring_node`` only

The two clocks are asynchronous. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns, and timing is checked with 5% on-chip variation. The
ring node and the registers meet in a four-phase level handshake through
``sre_sync``. The node holds the address and data stable and raises its
request. The core performs the access and raises its acknowledge, the node
drops the request, and the core drops the acknowledge once it has seen the
request low. The address and data flops are not reset, so an access that has
left the node completes with its own data even when the ring is reset behind
it.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through ``sre_reset_sync`` in their domain, and each partition
synchronizes ``rst_n`` once more. A core reset clears rendering, returns the
AXI and display ports to idle, and sets a flag in the ring node. The flag
stays set until the access that was open at the reset has been answered
BUSY. After the reset the core performs no access until it has seen the
node's copy of the reset low, the request low and the copy high again, so
an old write cannot run a second time and a request answered BUSY is never
performed. A ring reset clears
only the node.

The modes are functional (``scan_en`` and ``test_mode`` at 0) and scan shift
(both at 1, both clocks at 20 MHz). In test mode the reset synchronizers pass
the reset pins straight through, so the resets are controlled from the pins.
Clock gates are ``sre_clock_gate`` around sg13g2_slgcp_1, opened by
``scan_en`` or ``test_mode``. The ring domain has a scan chain of its own,
so no chain crosses between the clocks. The layout stitches the chains by
location. In the signed-off layouts the partition's 4,346 scan flops form
six chains of 724 or 725, and the top's own form eight core chains of 618 or
619 and a ring chain of 148. The scan shift check of the release run passed
on all 33 chains of the top, the partitions' 24 included (run record Whole
sign-off runs of both levels, section Release run from a clean checkout).

SRAM timing
-----------

Each SRAM sits behind a wrapper with DLY tied to 1 and the BIST pins tied
off. The datasheets give these read times at the slow corner (1.08 V,
125 C):

.. list-table::
   :header-rows: 1
   :widths: 30 26 8 18 18

   * - macro
     - use
     - count
     - size (um)
     - clock to data out (ns, rise and fall)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - header store
     - 4
     - 784.48 x 118.78
     - 5.22, 5.10
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - bucket heads
     - 2
     - 236.80 x 191.34
     - 6.31, 6.20
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - links and costs
     - 2
     - 236.80 x 118.78
     - 5.06, 4.94
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - image staging
     - 2
     - 685.49 x 219.77
     - 6.62, 6.50
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - line buffer
     - 16
     - 702.83 x 136.97
     - 5.32, 5.21

At the slow corner a cycle leaves about 7.3 ns after uncertainty and
derate, and a read takes up to 6.6 ns of it. Each read port is therefore
registered right at the macro, with no logic in between, and the capture
flops are placed at the pin edge.

The first plan clocked the macros about 0.5 ns ahead of their capture flops.
The layout does not, because it did not need to. After the partition's clock
tree, the line-buffer reads had 1.28 ns of slack at the slow corner with the
macros on the same balanced tree as the flops (run record Partition routing:
the corridor across the SRAM strip). Both levels therefore keep every SRAM
on the balanced tree. An enable path then has the whole cycle less the
enable setup, which is up to 0.97 ns in the slow Liberty tables.

Hold into the macros is the cost that remains. The 2P_256x32 needs 0.85 ns
of address hold with a sharp clock, 1.02 ns with a 0.19 ns clock slew, and
1.03 ns of data hold in the slow Liberty tables, more than a launching flop
and its wire give. In the partition, hold repair added 258 buffers after the
clock tree and 270 more at global route, with a 0.1 ns margin (same record).

Layout margins
--------------

Sign-off extracts the slow corner with 1.12 times the wire capacitance of
a nominal extraction and the fast corner with 0.88 times, while the flow
times both corners on the nominal one, with each via at the technology
LEF's resistance. The routed repair therefore aims above zero. It keeps
0.3 ns of setup in the partition, where sign-off read a 7.5 ns path of
the span decoder 0.33 ns below the flow, and 0.4 ns at the top, whose
paths to the header stores are mostly wire and read up to 0.42 ns lower.
Hold keeps 0.05 ns. At the top the routed stage also holds slews to 1.0 ns
over 1.12, that is 0.89 ns: a net that the flow read at 0.909 ns came out
at 1.011 ns at sign-off (run record Sign-off of the SRAM gap layouts).

Floorplan
---------

The outline is a tall rectangle. The strip of shared logic runs along the
north edge, and the four partitions stack below it with 30 um channels
between them, along the west and east sides and under the foot. The side
channels carry the top's clock trunk, resets and scan. All partitions have
the same pin positions, so the wires between copies are straight and 30 um
long. Macros are placed at R0, MX, MY or R180 only.

Partition
~~~~~~~~~

The four line buffers form a strip across the partition, two against the
west edge and two against the east edge. The upper row is mirrored so that
its pins face north, where lanes 0 and 1 sit, and the lower row faces south
to lanes 2 and 3. The 264 um gap between the pairs is the corridor. The span
feedthrough runs down it on Metal4 and the drain, stall and ready chains run
up it on Metal2. The bus input register, the FIFO, the span decode and the
drain register sit north of the SRAM strip, near the bus pins at the
corridor's north end. The bus plan gives the wiring and its tracks.

The SRAM strip is not at mid-height. Lanes 2 and 3 are the only logic that
belongs south of it, about a quarter of the cell area, so the rows south of
the strip take a quarter of the free row height and the rows north of it the
rest. In the built partition the SRAM strip spans 109.62 to 387.34 um above
the south edge. Between the SRAM rows the corridor is a routing channel, where a
partial blockage holds cells to 20%.

The two SRAM rows stand back to back, one row height (3.78 um) apart. The
kit's SRAM layouts draw NWell, Metal3 and Metal4 up to their outline and
Metal2 0.03 um inside it, so two SRAMs that touch break the kit's rules
NW.b (NWell space) and M2.b (Metal2 space, 0.06 um against 0.21). The gap is
more than the widest of the rules between such shapes, NW.b1 (1.8 um of
PWell between wells of different nets), and keeps the upper row in the same
track phase as before. The floorplan counts it in the keep-out; at the
outline frozen with the RTL the starting utilization is then 62.3%.

This arrangement replaced the first one, in which the SRAM strip sat at
mid-height with a 204 um corridor (run record Partition routing: the
corridor across the SRAM strip). The placer then put the FIFO and most of
the decode south of the strip and part of lanes 2 and 3 north of it, and
filled the corridor with cells. Between 714 and 845 wires crossed the strip,
where the plan had counted about 470, and global routing overflowed by 8,479
tracks. With the strip moved down and the corridor widened and kept clear,
554 wires cross, the overflow is 23 tracks and detailed routing finishes
clean. The partition became shorter as it became wider, so its area stayed
the same.

Top
~~~

The AXI, display, ring, clock and scan pins are on the north edge. The four
header stores form a west column and the staging, bucket and link macros an
east column. The macros stand in back-to-back pairs, one row height
(3.78 um) apart, and the bucket and link macros also side by side, eight
sites (3.84 um) apart, for the reason given for the partition's SRAM rows.
Each pin edge faces a band of logic: a 60 um band under the north edge, a
60 um logic channel, or the strip's own rows below the columns. The corridor continues up the middle
to the issue register and the display FIFO.

The channels hold the partitions' clock drivers, the bus repeaters and the
antenna diodes at the partition pins. The row cutter left no rows between
stacked partitions, and in the first top run the tree reached the clock pins
of P1 to P3 through 834 um of wire from the side channel, which failed hold
by 0.468 ns at the fast corner (run record Top routing: channels, strip
height and the partitions' clock). The floorplan therefore puts two rows
back into each stack channel, between the halos. During global placement
every channel is closed to cells, so that the strip's logic stays in the
strip, and the channels open again for the clock tree and repair. In the
last run of that record the four partition clock pins arrive between 1.29
and 1.47 ns at the slow corner.

The core ends one row (3.78 um) below the north edge, so that the last rail
and the ends of the straps keep clear of the north pins.

Sizes
~~~~~

Utilization is the standard-cell area over the core less the macros and
their 10 um halos, with every flop counted as its scan twin. Each outline
follows from its cell area at 62%. The built cell counts are those of the
sign-off runs (``runs/signoff.csv``), and the partition's cell area is the
one that the floorplan of its signed-off layout reads from the netlist.

.. list-table:: Sizes, first estimate and built
   :header-rows: 1
   :widths: 32 17 17 17 17

   * -
     - partition, estimate
     - partition, built
     - top strip, estimate
     - top strip, built
   * - synthesized cells
     - 24,000
     - 24,436
     - 24,000
     - 30,925
   * - cell area (um2)
     - 450,000
     - 463,089
     - 450,000
     - 535,564
   * - cell area / 0.62 (um2)
     - 725,800
     - 746,900
     - 725,800
     - 863,813
   * - macros and halos (um2)
     - 419,100
     - 419,059
     - 964,700
     - 964,715
   * - width (um)
     - 1,610
     - 1,669.92
     - 1,670
     - 1,729.92
   * - height (um)
     - 750
     - 699.30
     - 880
     - 1,059.60

The four partitions and the top's own logic come to 4 x 24,436 + 30,925 =
128,669 synthesized cells in the sign-off runs. The cell areas at the
floorplan are those of the released layouts (run record Release 1.0 from
a clean checkout). The top's logic is about
1.3 times its estimate, and about a third of its gates are the active list,
whose 128 entries sit in flops (run records First synthesis of both levels
and Trial synthesis and the lane count).

The partition's width is two line buffers and the corridor (2 x 702.83 +
264 um, on the site grid). Its height is (746,900 + 419,059) / 1,669.92 =
698 um, rounded up to 185 rows, which gives 61.9% at the floorplan. With
the SRAM gap in the keep-out (424,447 um2) the same sum asks for 186 rows;
the partition keeps the 185 rows frozen with the RTL, at 62.3%. Port
buffers, hold buffers and timing repair take the signed-off partition to
530,538 um2 of cells (run record Whole sign-off runs of both levels,
section Partition, signed off), which is 70.9% by the same measure.

The top's width is the partition and the two side channels (1,669.92 +
2 x 30 um). The strip's height follows from its own cell area at 62% and
its SRAMs with their halos, (cell area / 0.62 + 964,715) / 1,729.92, and
the die height is then rounded up to whole rows. This comes out taller
than the east SRAM column (937 um with its two SRAM gaps). The first top layout counted the
channels' area as room for the strip's logic, and the placer filled the
side channels next to P0 until global routing failed at 613% of capacity
(run record Top routing: channels, strip height and the partitions' clock).
Sizing the strip from its own area added 125 um in that run.

The released top is 1,729.92 um wide and 4,010.58 um tall (the top's
sign-off run, ``runs/signoff.csv``). That height is 30 + 4 x 699.30 +
4 x 30 = 2,947.20 um for the foot channel, the partitions and the channels
above them, 1,059.60 um for the strip and 3.78 um of north margin. The die
is 6.94 mm2 with an aspect of about 1:2.3. The 7 mm2 cap allows 4,046 um
at this width, so a larger top netlist has about 36 um of height left. The
layout of the RTL freeze was one row taller (4,014.36 um), and the locked
limits hold that outline as a goal of at most 6,945,000 um2. A
partition's core is its whole outline, because its supply comes from above
and needs no ring. The floorplan scripts set each height from the
synthesized cell area and report die area, aspect and utilization on every
run, except where a level keeps a frozen outline: the partition keeps
1,669.92 x 699.30 um and every top the released 4,010.58 um, since with the
SRAM gap the 1.0 top's netlist, which reads the partition's timing views,
came out large enough for one more row.

Power
-----

In the partition, Metal1 rails feed the cells, and Metal5 straps run across
the whole partition, also over the SRAMs, whose supply pins are on Metal4.
TopMetal1 straps over them are the partition's supply pins. Partition signals
stay on Metal1 to Metal5. The top lays TopMetal2 straps (4.0 um every 60 um)
over the whole die, which join the partitions' TopMetal1 pins, and repeats
the partition's grid in the strip and the channels. The SRAMs' VDDARRAY pins
are joined to VDD.

Both grids also have Metal4 straps (1.8 um every 75.6 um, under the
TopMetal1 straps), which the first plan did not. Without them the grid
builder could not join the Metal1 rails to TopMetal1 through Metal5 alone,
and it stopped on unrepaired channels around every Metal5 strap (run record
Partition power grid: Metal4 straps). Each layer is now joined to the next
one up. The Metal4 straps take about 5% of the Metal4 tracks, in the
corridor as well.

The static drop in a partition adds to the drop in the top grid that feeds
it, so the limit of 2.5% per rail is shared out. The partition gets 1.0%,
from its TopMetal1 pins to its cells. The top gets 1.5%, from the block's
supply pins to the partitions' pins and the strip's cells, because its
straps carry the current of the whole column. The sign-off runs found a
static drop of 0.15% in the partition and 0.12% at the top, each grid fed
at every supply pin shape on its top layer (run record Release 1.0 from a
clean checkout). Fed only
at the ends of its TopMetal2 straps, as a core ring would feed it, the top
drops 0.22% (run record Top static IR drop with a chip feed).
