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
interface). Figures marked as estimates rest on the first plan and are
replaced by the first synthesis and placed timing.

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
     - costs line N + 1 while line N is issued and decides which new objects are admitted or held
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
with its slot, 132 wires in all. Each partition registers it once at its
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
while the bus restarts.

The stall holds only span beats. The bus registers advance every cycle, and
drain requests travel in them without being held, because they take no FIFO
entry.

Drain
-----

Request n of a line asks for pixels 2n and 2n + 1, and partition k answers
requests 160k to 160k + 159. An answer leaves Pk's drain register d cycles
after the request reaches Pk's input register, and each partition registers
the drain chain once. An answer from Pk therefore reaches the top 2k + 2 + d
cycles after its request was in the issue register. We plan d = 4 (read
address register, SRAM access, capture register at the macro and drain
register), to be confirmed by the partition RTL.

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
request (pixels 4m to 4m + 3) and answers the odd request from a register.
A strip then makes 80 drain reads per line instead of 160.

Line budget and cost
--------------------

The 16 lanes blend 16 pixels per cycle, so a full-width opaque layer takes
1280 / 16 = 80 cycles. The statement of work gives about 3,960 cycles per
line. At 60 Hz a frame lasts 125 MHz / 60 = 2,083,333 cycles, so this is a
frame of 526 line periods (480 visible and 46 of vertical blanking).

Each line carries a fixed overhead of 160 cycles, which is the background
fill (80 cycles) and the drain reads that can hold the strip (80). The
budget therefore admits (3,960 - 160) / 80 = 47 full-width opaque layers on
one line. ``LINE_BUDGET`` resets to 3,960.

The loader gives each object a cost in units of 4 cycles, so that 8 bits
beside the link reach 1,020 cycles. A shape costs the pixels it covers in its
busiest strip divided by LANES. An image costs its width over two, because
its beats carry two pixels and take the whole bus. Some examples with
LANES = 4:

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
   * - rectangle of one pixel
     - 1
     - 4
   * - full-width image
     - 160
     - 640

A line with a full-width image under 20 full-width translucent rectangles
costs 160 + 640 + 1,600 = 2,400 cycles and is admitted whole. The smallest
cost of 4 cycles also bounds the span generator, which must turn out a beat
every 4 cycles for a line of small objects.

When the next line's cost would exceed ``LINE_BUDGET``, the scheduler holds
that line's new objects in the order of the specification, section Cost and
admission. Objects already active are never held, so a line can still
overrun when its continuing objects alone exceed the budget. The engine
renders up to two lines ahead of the display, so a heavy line can borrow
time from the lighter lines around it.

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
request low, so an old write cannot run a second time. A ring reset clears
only the node.

The modes are functional (``scan_en`` and ``test_mode`` at 0) and scan shift
(both at 1, both clocks at 20 MHz). In test mode the reset synchronizers pass
the reset pins straight through, so the resets are controlled from the pins.
Clock gates are ``sre_clock_gate`` around sg13g2_slgcp_1, opened by
``scan_en`` or ``test_mode``. The ring domain has a scan chain of its own,
so no chain crosses between the clocks.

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
flops are placed at the pin edge. We clock the macros about 0.5 ns ahead of
their capture flops, which gives the slowest read (2P_512x32) about 0.9 ns of
slack after the capture flop's setup.

The early clock costs the macro inputs. Address, data and mask setup is
negative, but enable setup reaches 0.97 ns in the slow Liberty tables, so an
enable path has 7.3 - 0.5 - 0.97 = 5.8 ns from its launching clock. Hold
works the other way. The 2P_256x32 needs 0.85 ns of address hold with a sharp
clock, 1.02 ns with a 0.19 ns clock slew, and 1.03 ns of data hold at the
slow corner. The launching flops change their outputs only about 0.8 ns after
the macro's edge, so each untied macro input gets a delay cell. That is
about 1,400 inputs and 23,000 um2 of sg13g2_dlygate4sd3_1, which the area
estimate includes.

Floorplan
---------

The outline is a tall rectangle. The strip of shared logic runs along the
north edge, and the four partitions stack below it with 30 um channels
between them. A 30 um channel on the west and east carries the top's clock
trunk, resets and scan. All partitions have the same pin positions, so the
wires between copies are straight and 30 um long. Macros are placed at R0,
MX, MY or R180 only.

In the partition the four line buffers form a strip across mid-height, two
against the west edge and two against the east edge. The upper row is
mirrored so that its pins face north, where lanes 0 and 1 sit, and the lower
row faces south to lanes 2 and 3. The gap between the pairs is the corridor.
The span feedthrough runs down it on Metal4, the drain, stall and ready
chains run up it on Metal2, and the span decode sits in it. The bus input
register, the FIFO and the drain register sit at the corridor's north end,
under the bus pins. The bus plan gives the wiring and its tracks.

In the top strip the AXI, display, ring, clock and scan pins are on the
north edge. The four header stores form a west column and the staging,
bucket and link macros an east column, with their pin edges facing the
logic that uses them. The corridor continues up the middle to the issue
register and the display FIFO.

Utilization is the standard-cell area over the core less the macros and
their 10 um halos. Each outline follows from its cell area at 62%:

.. list-table:: Sizes, with cell areas estimated until the first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * -
     - partition
     - top strip
   * - cell area (estimate)
     - 450,000 um2
     - 450,000 um2
   * - cell area / 0.62
     - 725,800 um2
     - 725,800 um2
   * - macros
     - 385,100 um2
     - 820,900 um2
   * - halos
     - 34,000 um2
     - 143,800 um2
   * - core area needed
     - 1,144,900 um2
     - 1,690,500 um2
   * - width
     - 1,610 um
     - 1,670 um
   * - height from the area
     - 711 um
     - 1,012 um
   * - first outline
     - 1,610 x 750 um (57%)
     - 1,670 x 880 um

The partition's width is fixed by two line buffers and the corridor
(2 x 702.83 + 204 um). Its cell area is the first estimate of 24,000 cells
with about 3,600 scan flops and the hold cells. For the top's 24,000 cells we
assume the same area, and count a full halo ring around each of its ten
macros. The top strip's width is set by the partitions and the side
channels (1,610 + 2 x 30 um). Its two macro columns (784.48 and 685.49 um)
leave exactly 200 um for the corridor in that width, with no room for halos
at the die edge, so the top floorplan must place them to the micron.

A partition's core is its whole outline, because its supply comes from
above and needs no ring. The die is 1,670 um wide, and its height is the
strip, one 30 um channel, four partitions and three more channels. With the first outlines that is
880 + 30 + 4 x 750 + 3 x 30 = 4,000 um, or 6.7 mm2, and with the heights
from the area above it is 1,012 + 30 + 4 x 711 + 90 = 3,976 um (6.6 mm2).
The cap of 7 mm2 allows 4,191 um at this width, so the first synthesis can
add about 190 um before the cap is reached. The floorplan scripts set each
height from the synthesized cell area and report die area, aspect and
utilization on every run.

Power
-----

In the partition, Metal1 rails feed the cells, Metal4 straps run over the
logic, and Metal5 straps run across the whole partition, also over the SRAMs,
whose supply pins are on Metal4.
TopMetal1 straps over them are the partition's supply pins. Partition signals
stay on Metal1 to Metal5. The top lays TopMetal2 straps over the whole die,
which join the partitions' TopMetal1 pins, and has further TopMetal1 and
Metal5 straps in the strip and the channels. The SRAMs' VDDARRAY pins are
joined to VDD.

The static drop in a partition adds to the drop in the top grid that feeds
it, so the limit of 2.5% per rail is shared out. The partition gets 1.0%,
from its TopMetal1 pins to its cells. The top gets 1.5%, from the block's
supply pins to the partitions' pins and the strip's cells, because its
straps carry the current of the whole column.
