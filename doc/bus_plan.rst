Semnan-SRE bus plan
===================

Three buses run the length of the column. The span bus goes down from the
top's issue register through P0 to P3. The stall and line-ready chains and
the drain chain come back up. Each hop between two levels goes from one
register to the next, with no register in between. A hop crosses one
partition and one channel, 699.30 um of partition height plus a 30 um
channel, so the longest wire of a hop is about 730 um.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 30 16 14

   * - bus
     - wires
     - dir
     - pipeline flops
     - repeaters
     - layer
   * - span bus
     - 132 (``span_*_valid``, 128-bit beat, drain request and its 2-bit slot)
     - down
     - issue register in the top, then one input register in each partition
     - port buffer at each pin, repair buffers on most wires
     - Metal4 pins, Metal4 and Metal2 through the SRAM strip
   * - stall
     - 1
     - up
     - one register in each partition, one in the top
     - port buffer at the south pin
     - Metal2
   * - line ready
     - 1
     - up
     - one register in each partition
     - port buffer at the south pin
     - Metal2
   * - drain chain
     - 49 (valid and 48 bits)
     - up
     - one drain register in each partition, then the display FIFO
     - port buffer at the south pin
     - Metal2

The partition's flow adds no repeaters by wire length, because they would
crowd the corridor. Every port that switches meets a buffer at its pin. On
most span wires the input register sits north of the SRAM strip and drives
the corridor down to the buffer at its south pin. On the up chains the
buffer behind each south pin drives the wire up to the registers at the
corridor's north end. The sending partition therefore drives only the
channel and one buffer input, which is the 10 fF load of the port budgets.

The routed partition differs from this in two ways (run record Corridor
tracks of the routed partition). The placer put 32 of the 132 span input
registers south of the SRAM strip, so those bits cross the strip between
the north pin and the register. Timing repair also left one to four
buffers or inverters on 122 of the 132 span wires, besides the register
and the two port buffers. Flat timing of the signed-off layouts holds every
hop as built (section A hop, worked at the slow corner).

The 30 um channels between partitions have two rows each. They hold the
partitions' clock drivers, the top's repeaters and an antenna diode beside
each partition input, so that the top's wires do not rely on what the
partitions' views say about the gates behind the pins.

Span bus width
--------------

The statement of work plans a span bus of about 200 bits, a command beside
two image pixels. We built it with a 128-bit beat that carries either a
command or a pixel pair, never both. With ``span_*_valid``, the drain
request and its 2-bit slot that makes 132 wires. The kinds of beat use
these bits (specification, section Span bus):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - kind
     - bits
     - fields
   * - SHAPE
     - 124
     - kind, slot, both edges, both slopes, row coverage, gradient origin, ARGB and four 8-bit steps
   * - IMAGE
     - 81
     - kind, slot, x, mask and two ARGB8888 pixels
   * - FILL
     - 28
     - kind, slot and the background color
   * - LINE_END
     - 4
     - kind and slot

Bits 127 to 124 are 0 in every kind. The span generator has no register for
them and the span FIFO does not store them, so a FIFO entry is 124 bits.
The steps are 8 bits because the header gives 8 bits per channel
(specification, section Display list), so a SHAPE beat carries them whole.
A SHAPE command beside an IMAGE pair with its x and mask would take 124 +
77 = 201 bits, which matches the planned figure. A 200-bit beat
is 72 bits wider than ours, 204 wires with the same four beside it.

We kept 128 bits because the wider beat would buy almost no line time, as
shown below, and would cost this:

.. list-table:: What a 200-bit beat would add
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - built
     - 200-bit beat
     - run or source
   * - feedthrough tracks through each partition
     - 132
     - 204
     - RTL
   * - corridor tracks used at the middle of the SRAM strip, of 1,061
     - 553 (52%)
     - 625 (59%)
     - ``runs/corridor_tracks.rst``
   * - corridor tracks free straight through the strip, of 1,035
     - 204
     - 132
     - ``runs/corridor_tracks.rst``
   * - span pin row at each edge, at 0.96 um
     - 129.60 um
     - 198.72 um
     - ``runs/corridor_tracks.rst``
   * - span FIFO flops, one partition (16 entries and 13 pointer flops)
     - 1,997
     - 3,149
     - RTL, ``runs/layout_strip_route.rst``
   * - span FIFO flops, four partitions
     - 7,988
     - 12,596
     - RTL
   * - bus stage flops (issue register and four input registers)
     - 660
     - 1,020
     - RTL

The FIFO entries and the input registers are sg13g2_sdfrbpq_1 scan flops of
63.5 um2, so the 1,224 more flops of a partition need about 77,700 um2
before the FIFO's wider read mux. That is 17% of the partition's 463,089 um2
of synthesized cells. At the starting utilization of 62% and the same width
each partition would grow about 75 um, and the column about 300 um. At the
die's width the 7 mm2 cap allows 4,046 um of height, about 36 um more than
the released 4,010.58 um (Semnan-SRE plan, section Sizes).
This alone rules the 200-bit beat out.

Mixed lines
~~~~~~~~~~~

What a wider beat could save is issue time on a line that mixes image
beats with shape beats. Take a full-width image and N full-width translucent
shapes. The cost rules charge 160 + 640 + 80 N cycles (specification,
section Cost and admission) and 240 more for the image's drain reads (run
record Image lines at the line budget), so the line costs 1,040 + 80 N and
the budget of 3,960 admits N = 36. Our bus issues 642 + N beats for it (the
FILL, 640 pairs, N shapes and the LINE_END). A 200-bit bus could carry the
N shapes beside pairs and issue 642, which saves N cycles of issue, at most
36 a line or 0.9% of the budget.

The line does not end sooner, because each partition blends its beats in
paint order. A shape painted over the image can start in P3 only after
P3's pixels, which are the last 160 of the 640 pairs. Shapes painted under
the image hold P0 for 80 cycles each before P0 takes its first pair, and
the pairs for P1 to P3 wait behind P0's. Either way the line takes about
640 + 80 N cycles and its drain on both buses, and both are charged the
same.

A wider beat gains only when the commands after an image go to strips that
the image does not touch. For example, an image 320 pixels wide inside P0's
strip under N shapes that each cover P3's whole strip costs
160 + 240 + 160 + 80 N cycles. On our bus P3 gets its first shape after
the 160 pairs and ends after 160 + 80 N cycles. A 200-bit bus could send
the shapes beside the first pairs, and P3 would end after max(160, 80 N).
The gain is at most half the image's width in cycles, once for each image
on the line. The cost rules never count it, so both buses admit the same
objects, and the gain would only add slack under the budget.

A hop, worked at the slow corner
--------------------------------

The span hop is the tight one, because the sender drives the long wire.

.. list-table:: Span hop from Pk's input register to Pk+1's input register (first estimate)
   :header-rows: 1
   :widths: 52 16 32

   * - step
     - ns
     - basis
   * - input register to its output, driving about 0.13 pF
     - 0.73
     - sg13g2_sdfrbp_2, slow Liberty, 0.17 ns clock slew
   * - about 700 um of Metal4 down the corridor
     - 0.03
     - 0.63 ohm/um and 0.17 fF/um
   * - at the south pin
     - 0.76
     - budget 1.4
   * - 30 um channel
     - 0.01
     - budget 0.1
   * - north pin to the next input register, with setup
     - about 0.4
     - budget 6.25

The up hops are easy by comparison. The sender's register sits under its
north pins, and on the receiving side a buffer drives about 700 um of
Metal2 (about 1.8 kOhm and 0.12 pF), which takes about 0.45 ns of the
6.25 ns.

Flat timing of the signed-off layouts, with both levels' extracted
parasitics scaled for each corner as sign-off scales them, bears the
estimate out (run record Flat timing of the routed
top). In functional mode at the slow corner these are the least slacks of
the hops it lists:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - hops
     - example
     - setup (ns)
     - hold (ns)
   * - span, issue register to P3
     - issue to P0: 5.623 and 0.792
     - +5.09
     - +0.79
   * - stall, P3 to the issue register
     - top stall to issue: 3.548 and 0.539
     - +3.55
     - +0.54

The record lists no drain or line-ready hop on its own. Those hops, and
every hop at the fast corner, lie within the sessions' worst slacks, +0.059
ns of setup inside a partition and +0.028 ns of hold at the top. At the
fast corner no hop has less than 0.19 ns of hold.

Port budgets
------------

A hop has 8.0 - 0.25 = 7.75 ns from clock to clock. We give the sending
partition 1.4 ns from its clock to its pin and the channel 0.1 ns, so an
input arrives 1.5 ns after the clock and the receiving partition keeps
6.25 ns. The budgets count from the mean clock arrival at the partition's
registers, so the skew between the port registers of two neighbouring levels
must stay within the channel's 0.1 ns. The constraints of the partition hold
these budgets:

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - ports
     - side
     - constraint
   * - ``span_in_*``
     - north
     - input delay 1.5 ns, minimum 0
   * - ``stall_in``, ``ready_in``, ``drain_in_*``
     - south
     - input delay 1.5 ns, minimum 0
   * - ``span_out_*``
     - south
     - output delay 6.35 ns (8.0 - 0.25 - 1.4), minimum 0
   * - ``stall_out``, ``ready_out``, ``drain_out_*``
     - north
     - output delay 6.35 ns, minimum 0
   * - all bus inputs and outputs
     -
     - driven by sg13g2_buf_4, loaded with 10 fF
   * - ``strip_id``
     - west
     - input delay 1.5 ns, multicycle of 4 for setup and 3 for hold, because the top ties it and it never changes after power-up
   * - ``rst_n``
     - west
     - at most 4.0 ns from the pin, not timed to the clock
   * - ``scan_in``, ``scan_out``
     - west
     - 15 ns each way on ``clk``

The top's scan ports have 10 ns each way, and its side channel takes up to
5 ns more on the way down to P3, which gives the partition's 15 ns. In the
same way the top bounds ``rst_n`` to 8.0 ns from its port and keeps 4.0 ns
for itself, because in test mode the reset runs on through the partitions'
``rst_n`` pins. The partitions' timing views are written in functional
mode and show no test-mode tree behind that pin, so the top's constraints
end its 4.0 ns share at the four pins, and the layout gives those pins a
branch of their own behind one buffer at the top's reset select. On the
net that also resets the top's own registers, an earlier layout spent
5.96 ns on the way down to P2 (run record Top reset into the partitions).
With the branch, flat timing in scan shift has +1.834 ns of setup slack at
the slow corner, on that reset path (run record Flat timing of the routed
top).

The same layout meets these budgets at the head and at the foot of the
column. At the head, P0's span inputs come from the issue register at the
strip's south edge, one 30 um channel away, and the top's stall register,
line-ready logic and display FIFO take P0's outputs with 6.25 ns to spare.
At the foot, P3's south outputs drive nothing and its south inputs are tied
(``stall_in`` to 0, ``ready_in`` to 1, ``drain_in_valid`` to 0). The span
and up hops each have a long wire behind a loaded driver, so only the
short hop from the issue register into P0 was expected to be short of
hold. In flat timing it holds by 0.792 ns at the slow corner and by
0.288 ns at the fast corner (run record Flat timing of the routed top).

In the last run of the record Top routing: channels, strip height and the
partitions' clock, the four partition clock pins arrived between 1.29 and
1.47 ns at the slow corner, a spread of 0.18 ns. Flat timing times each hop
from the clock arrival at its launching register to the arrival at its
capturing register, so the skew between neighbouring partitions is already
inside the hop slacks in the table above.

Corridor tracks
---------------

The line buffers block Metal1 to Metal4 across the partition, so every
vertical signal passes the SRAM strip in the 264.26 um corridor (x = 702.83
to 967.09 um). Metal2 and Metal4 are the vertical signal layers there, both
at a 0.48 um pitch, which gives 550 tracks each. Metal5 and TopMetal1 carry
the partition grid.

We planned the crossing with this count, for the FIFO and the decode north
of the SRAM strip:

.. list-table:: Signals that cross the whole SRAM strip (lanes 2 and 3 lie south of it), first estimate
   :header-rows: 1
   :widths: 46 12 14 28

   * - group
     - dir
     - wires
     - layer
   * - span feedthrough
     - down
     - 132
     - Metal4
   * - drain, stall and line-ready chains
     - up
     - 51
     - Metal2
   * - lane op and hold to lanes 2 and 3
     - down
     - 244
     - Metal2 and Metal4
   * - drain reads of lanes 2 and 3 (enable, address, 24-bit data, status)
     - both
     - 70
     - Metal2 and Metal4
   * - clock tree, reset and scan to the lower lanes
     - down
     - about 10
     - Metal2 and Metal4
   * - total
     -
     - about 507
     -

The lane op is the decode's output that all lanes receive (the group, edge
distances, slopes, row coverage, four channel values and steps, and two
image pixels). The count holds only while the FIFO and the decode sit north
of the SRAM strip. The floorplan keeps them there by giving the rows south
of the strip no more height than lanes 2 and 3 need, and no placement region
is used. The 204 um corridor of the first plan had about 850 tracks. In
its first route, with the decode placed south of the strip, 714 to 845
wires crossed and global routing overflowed (run record Partition routing:
the corridor across the SRAM strip).

The routed partition uses the tracks as below, at the middle of the strip
(y = 246.59 um) and straight through its whole height (109.62 to 383.56 um),
where a track counts as free only if nothing touches it (run record
Corridor tracks of the routed partition). Blocked tracks are those of the
grid's Metal4 straps and their via stacks, and two Metal2 tracks at the
SRAMs' edges.

.. list-table:: Corridor tracks in the routed partition
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - layer
     - blocked, middle
     - signals, middle
     - free, middle
     - blocked, through
     - signals, through
     - free, through
   * - Metal2
     - 2
     - 246
     - 302
     - 28
     - 388
     - 134
   * - Metal4
     - 37
     - 307
     - 206
     - 37
     - 443
     - 70
   * - both
     - 39
     - 553
     - 508
     - 65
     - 831
     - 204

554 nets cross the middle of the strip on 553 tracks, 52% of the 1,061
available there, the same 554 wires that the record Partition routing: the
corridor across the SRAM strip gives. Of the span bus, 79 wires
cross on Metal4 and 54 on Metal2 (one wire on both). Outside the corridor
the SRAMs block every Metal2 and Metal4 track, and TopMetal1 carries only
the grid.

A derivative that needs the full 200 bits adds 72 wires, each of which
needs a track through the strip and a pin slot at each edge. At the middle
of the strip they leave 436 free tracks, 41% of the 1,061. Straight through
the strip only 204 tracks are free, because the routed wires jog inside the
corridor, and the 72 leave 132, or 13% of the 1,035 available. Metal4 alone
has 70 free straight tracks, two short, so such a derivative would run part
of its feedthrough on Metal2 as ours does. This assumes the lane op keeps
its 244 wires, since it already carries a shape's fields and a pixel pair.

Pins
----

North and south pins are paired at the same x, so the wires in the channels
are straight. The 132 span pins are on Metal4 at a 0.96 um pitch from
x = 769.44 to 899.04 um, with ``clk`` at 834.24 um in a 4.80 um gap between
two of them. The 51 chain pins are on Metal2 at 1.92 um from 786.72 to
882.72 um. Both rows lie well inside the corridor, and every north pin has
its south pin at the same x (run record Corridor tracks of the routed
partition). Another 72 span pins at the same pitch would make the row
198.72 um long. ``rst_n``, ``strip_id`` and the scan pins are on Metal3 on
the west edge, at a 3.36 um pitch, starting 30 um above the SRAM strip's
halo.

Open points
-----------

Flat timing has confirmed the hops of the released layouts and both
5-cycle bounds (run record Flat timing of the routed top). The span bus has
four register stages from the issue register to P3's input register, so a
beat is there four cycles after issue, and a stall from P3 holds the issue
register five cycles after P3 raises it. The RTL assertions named in the
specification, section Timing bounds, held in the sign-off command's
testbench runs on the RTL, and on the partition's netlist inside the top's
RTL (run record Whole sign-off runs of both levels). The top's own netlist
carries no assertions.

These points are still open:

* The worked hop at the slow corner is a first estimate. Only the flat
  timing figures are measured.
* The margin for a 200-bit derivative is a count of free tracks. No such
  partition was synthesized or routed.
