Partition routing: the corridor across the SRAM strip
=====================================================

The first global route of the partition (24,440 cells, 4,346 scan flops,
204 um corridor, SRAM strip at mid-height) overflowed in one place, the
corridor between the two SRAM rows. Global routing reported 3,057 gcell
edges over their adjusted capacity by 8,479 tracks in all, and a tightest
area at (676.8, 432.0) to (705.6, 460.8) um with a demand of 138% of the
detailed router's capacity, with 6.7% of the die above 100% (the router's
own lines are in ``tools/logs/global_route.txt``).

The SRAMs block Metal1 to Metal4 over their whole area, so every net that
joins the rows north and south of the strip runs through the corridor on
Metal2 or Metal4. Counting the route guides across the middle of the strip
gave 714 to 845 vertical wires against about 840 tracks (Metal2 and Metal4
at 0.48 um over 204 um). The plan expected about 470. Two things added to
it:

- The placer had put the FIFO (1,997 flops, 31% of the cell area) and most
  of the span decode south of the strip, and pushed 460 flops of lanes 2
  and 3 north of it. Both their SRAM ports and the decoded span then
  crossed the strip.
- The corridor between the SRAM rows held cells at 46% density, whose own
  nets used the same tracks.

Attributing every cell to the nearest named register gave the cell area
of each unit: 56,000 um2 per lane, 143,000 um2 for the FIFO, 68,000 um2
for the decode and 20,000 um2 for the bus stage and drain. Lanes 2 and 3
are therefore a quarter of the area, and everything else belongs north of
the strip, next to the bus pins. With the FIFO and decode north, what has
to cross is the span feedthrough, the drain chain, the decoded span for
lanes 2 and 3 and their read data, about 500 nets.

We made these changes together:

- The SRAM strip sits so that the rows south of it take a quarter of the
  free row height (lanes 2 and 3) and the rows north of it the rest.
- Between the SRAM rows the corridor is a routing channel. A partial
  placement blockage holds cells there to 20%, and in practice the placer
  leaves it empty.
- The corridor is 264 um wide instead of 204 um. About 550 wires cross in
  the run below, which is 51% of its 1,080 Metal2 and Metal4 tracks. The
  partition height falls with the width, so its area stays the same.
- Metal2 keeps two thirds of its capacity in reserve for pin access only in
  the rows beside the corridor. Over the corridor's whole height it is
  derated like the other layers (0.15), since the buses and the crossing
  nets run there.
- Placement sees the same layer capacity as the global router, so its
  routability pass spreads cells at the corridor's mouths.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - after the changes
   * - partition (um)
     - 1609.92 x 725.76
     - 1669.92 x 699.30
   * - utilization, routed
     - 69.8%
     - 70.9%
   * - wires across the middle of the strip
     - 714 to 845
     - 554
   * - global route overflow (tracks, gcell edges)
     - 8479, 3057
     - 23, 22
   * - tightest area, demand against the detailed router's capacity
     - 138%
     - 113%
   * - detailed route violations
     - not run
     - 0 (13 s)
   * - setup WNS slow, global route (ns)
     - +0.23
     - +0.27

The overflow left is one or two tracks on gcell edges at the corners of
the SRAMs and at the corridor's south mouth, where the Metal2 derate of the
rows begins. Each edge still has free tracks, and detailed routing finishes
clean. The top becomes 60 um wider (1729.92 um) and 106 um shorter, which
keeps it at 6.71 mm2.

SRAM clock
----------

The plan clocks the SRAMs about 0.5 ns ahead of their capture flops for the
read paths. After the partition's tree the line-buffer reads had 1.28 ns of
slack at the slow corner with the macros on the same tree as the flops
(clock to data out 5.6 ns, capture at 9.24 ns less setup). We kept them
balanced. Hold into the macros (0.98 ns at the slow corner) then needed 258
hold buffers after the tree and 270 more at global route, with a 0.1 ns
margin.

Not checked here: IR drop, and DRC and LVS of the GDS.
