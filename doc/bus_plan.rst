Semnan-SRE bus plan
===================

Three buses run the length of the column. The span bus goes down from the
top's issue register through P0 to P3. The stall and line-ready chains and
the drain chain come back up. Each hop between two levels goes from one
register to the next, with no register in between. A hop
crosses one partition and one channel, 750 um of partition height plus a
30 um channel, so the longest wire of a hop is about 780 um.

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
     - issue register in the top, then one input register at each partition's north edge
     - none
     - Metal4
   * - stall
     - 1
     - up
     - one register in each partition, one in the top
     - input buffer at the south pin
     - Metal2
   * - line ready
     - 1
     - up
     - one register in each partition
     - input buffer at the south pin
     - Metal2
   * - drain chain
     - 49 (valid and 48 bits)
     - up
     - one drain register in each partition, then the display FIFO
     - input buffer at the south pin
     - Metal2

No repeaters are planned in the 30 um channels. Inside a partition the span
feedthrough is the input register itself, which drives the 750 um of Metal4
down the corridor to the south pins. The up chains have their long wire on
the receiving side instead, from the south pins up to the registers at the
corridor's north end. A buffer sits right behind each of those south pins,
so the sending partition drives only the channel and one cell input, which
is the 10 fF load of the port budgets.

A hop, worked at the slow corner
--------------------------------

The span hop is the tight one, because the sender drives the long wire.

.. list-table:: Span hop from Pk's input register to Pk+1's input register (estimates)
   :header-rows: 1
   :widths: 52 16 32

   * - step
     - ns
     - basis
   * - input register to its output, driving about 0.13 pF
     - 0.73
     - sg13g2_sdfrbp_2, slow Liberty, 0.17 ns clock slew
   * - 750 um of Metal4 down the corridor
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
north pins, and on the receiving side a buffer drives 750 um of Metal2
(about 1.9 kOhm and 0.13 pF), which takes about 0.45 ns of the 6.25 ns.

Port budgets
------------

A hop has 8.0 - 0.25 = 7.75 ns from clock to clock. We give the sending
partition 1.4 ns from its clock to its pin and the channel 0.1 ns, so an
input arrives 1.5 ns after the clock and the receiving partition keeps
6.25 ns. The budgets count from the mean clock arrival at the partition's
registers, so the skew between the port registers of two neighbouring levels
must stay within the channel's 0.1 ns. These are the partition's first port
budgets, to be confirmed by placed timing.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - side
     - budget
   * - ``span_in_*``
     - north
     - arrives 1.5 ns after the clock (input delay 1.5 ns, minimum 0)
   * - ``stall_in``, ``ready_in``, ``drain_in_*``
     - south
     - arrives 1.5 ns after the clock (input delay 1.5 ns, minimum 0)
   * - ``span_out_*``
     - south
     - at the pin 1.4 ns after the clock (output delay 6.35 ns, minimum 0)
   * - ``stall_out``, ``ready_out``, ``drain_out_*``
     - north
     - at the pin 1.4 ns after the clock (output delay 6.35 ns, minimum 0)
   * - all bus inputs and outputs
     -
     - driven by sg13g2_buf_4, loaded with 10 fF
   * - ``rst_n``
     - west
     - 4.0 ns from the pin to the synchronizer, not timed to the clock

The same layout meets these budgets at the head and at the foot of the
column. At the head, P0's span inputs come from the issue register at the
strip's south edge, one 30 um channel away, and the top's stall register,
line-ready logic and display FIFO take P0's outputs with 6.25 ns to spare.
At the foot, P3's south outputs drive nothing and its south inputs are tied
(``stall_in`` to 0, ``ready_in`` to 1, ``drain_in_valid`` to 0). Hold on
all hops is checked in flat timing at the top. The span and up hops each
have a long wire behind a loaded driver, so only the short hop from the
issue register into P0 is likely to need hold cells, and those go in the
top.

Corridor tracks
---------------

The line buffers block Metal1 to Metal4 across the middle of the partition,
so all vertical signals pass the SRAM strip in the 204 um corridor.
Metal2 and Metal4 are the vertical layers there, both at a 0.48 um pitch,
which gives 425 tracks each and 850 in all. Metal5 and TopMetal1 carry the
partition grid, and three Metal4 straps take about 15 more Metal4 tracks.

.. list-table:: Signals that cross the whole SRAM strip (lanes 2 and 3 lie south of it)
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
     - 60% of 850

The lane op is the decode's output that all lanes receive (the group,
edge distances, slopes, row coverage, four channel values and steps, and two
image pixels). That count holds when the decode sits at the north end of the
SRAM strip, beside lanes 0 and 1. A decode at mid-height would add the FIFO
output (126 wires) and the op for lanes 0 and 1 in the upper half, 633
wires or 74% of the tracks, with the decode's cells in the same place.
We therefore keep the decode at the north end, with a placement region if
the placer moves it south.

Pins
----

North and south pins are paired at the same x, so the wires in the channels
are straight. The 132 span pins are on Metal4 at a 0.96 um pitch (127 um),
with ``clk`` in a gap at their centre, and the 51 chain pins are on Metal2 at
1.92 um (98 um). Both rows lie inside the corridor's 204 um. ``rst_n``,
``strip_id`` and the scan pins are on Metal3 on the west edge, above the SRAM
strip.

To be confirmed
---------------

* The hop figures above, by placed timing of the partition and by flat
  timing of the routed top with extracted parasitics.
* Both 5-cycle bounds in the routed top, by flat timing of each hop and
  by the RTL assertions named in the specification, section Timing bounds.
* The corridor counts, by the router's congestion report once the partition
  RTL is complete.
