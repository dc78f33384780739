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
     - issue register in the top, then one input register at each partition's north edge
     - port buffer at the south pin
     - Metal4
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
the span bus the input register drives the whole corridor down to the
buffer at its south pin, and on the up chains the buffer behind each south
pin drives the wire up to the registers at the corridor's north end. The
sending partition therefore drives only the channel and one buffer input,
which is the 10 fF load of the port budgets.

The 30 um channels between partitions have two rows each. They hold the
partitions' clock drivers, the top's repeaters and an antenna diode beside
each partition input, so that the top's wires do not rely on what the
partitions' views say about the gates behind the pins.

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

The routed partition bears the sender's side out. In its final timing at
the slow corner (run record Partition sign-off of the routed layout: modes
and port buffers, last run, with the flow's extraction) the worst output
port is ``drain_out_data[20]`` with 0.418 ns of slack against the 1.4 ns
budget. A span output such as ``span_out_beat[50]`` reaches its pin 1.01 ns
after the mean clock arrival. Its register drives 97 fF of corridor wire in
0.63 ns and the port buffer adds 0.25 ns.

The up hops are easy by comparison. The sender's register sits under its
north pins, and on the receiving side a buffer drives about 700 um of
Metal2 (about 1.8 kOhm and 0.12 pF), which takes about 0.45 ns of the
6.25 ns.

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
net that also resets the top's own registers, the first layout spent
5.96 ns on the way down to P2.

The same layout meets these budgets at the head and at the foot of the
column. At the head, P0's span inputs come from the issue register at the
strip's south edge, one 30 um channel away, and the top's stall register,
line-ready logic and display FIFO take P0's outputs with 6.25 ns to spare.
At the foot, P3's south outputs drive nothing and its south inputs are tied
(``stall_in`` to 0, ``ready_in`` to 1, ``drain_in_valid`` to 0). Hold on the
hops is left to flat timing at the top. The span and up hops each have a
long wire behind a loaded driver, so only the short hop from the issue
register into P0 is likely to need hold cells, and those go in the top.

The four partition clock pins arrive between 1.29 and 1.47 ns at the slow
corner (run record Top routing: channels, strip height and the partitions'
clock). That bounds the pin-to-pin spread at 0.18 ns. Whether two
neighbouring partitions stay within the channel's 0.1 ns at their port
registers is left to flat timing.

Corridor tracks
---------------

The line buffers block Metal1 to Metal4 across the partition, so every
vertical signal passes the SRAM strip in the 264 um corridor. Metal2 and
Metal4 are the vertical layers there, both at a 0.48 um pitch, which gives
550 tracks each. The Metal4 straps of the grid take about 20 of them, which
leaves about 1,080. Metal5 and TopMetal1 carry the partition grid.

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
     - 47% of 1,080

The lane op is the decode's output that all lanes receive (the group, edge
distances, slopes, row coverage, four channel values and steps, and two
image pixels). The count holds only while the FIFO and the decode sit north
of the SRAM strip. The floorplan keeps them there by giving the rows south
of the strip no more height than lanes 2 and 3 need, and no placement region
is used.

The router confirms the count. In the routed partition 554 wires cross the
middle of the SRAM strip, 51% of the tracks, and the global route leaves 23
tracks of overflow on the corners of the SRAMs and the corridor's south
mouth, where every edge still has free tracks (run record Partition
routing: the corridor across the SRAM strip). The 204 um corridor of the
first plan had about 850 tracks. It would have held the planned count at 60%, but
in the first route, with the decode placed south of the strip, it carried
714 to 845 wires and overflowed.

Pins
----

North and south pins are paired at the same x, so the wires in the channels
are straight. The 132 span pins are on Metal4 at a 0.96 um pitch (127 um),
with ``clk`` in a 3.84 um gap at their centre, and the 51 chain pins are on
Metal2 at 1.92 um (98 um). Both rows are centred on the corridor and lie
well inside its 264 um. ``rst_n``, ``strip_id`` and the scan pins are on
Metal3 on the west edge, at a 3.36 um pitch, starting 30 um above the SRAM
strip's halo.

Still to confirm
----------------

* The hops across the levels, and hold on every hop, by flat timing of the
  routed top with extracted parasitics, which has not been run.
* Both 5-cycle bounds in the routed top, by that flat timing and by the RTL
  assertions named in the specification, section Timing bounds.
* The input side of each hop in the routed partition, which the reports of
  the last run do not list.
