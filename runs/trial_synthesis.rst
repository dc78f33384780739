Trial synthesis and the lane count
==================================

The first synthesis of both levels counts the cells from which the lane
count is chosen. All figures come from the synthesis flow of commit c5dac98
(slow corner, 8.0 ns, layout estimate of wires), with the partition as a
black box at the top. Cells include buffers and ties.

.. list-table::
   :header-rows: 1

   * - LANES
     - partition cells
     - partition registers
     - partition SRAMs
     - top cells
     - total, four partitions and top
     - pixels per cycle
   * - 2
     - 16,316
     - not read
     - 2 x 2P_512x32
     - 30,490
     - 95,754
     - 8
   * - 4
     - 24,440
     - 4,346
     - 4 x 2P_256x32
     - 30,490
     - 128,250
     - 16

Four lanes bring the total nearest the planned 120,000 cells (8,250 over,
against 24,246 under at two lanes), and give the partition 24,440 cells
against its estimate of 24,000. Two lanes would also halve the throughput
below the 16 pixels per cycle that the display needs. The partition RTL
supports only a lane count that is a power of two and divides the strip, so
three and five lanes were not synthesized (a five-lane trial elaborated
four line buffers and is not a valid design point). LANES stays at 4.

The top's own logic is 30,490 cells, about 1.3 times the first estimate of
24,000. A third of it is the active list, whose 128 entries sit in flops as
the architecture requires. The locked limits plan 48,000 cells at each level,
so both levels are within their planned size.

Both levels meet 8.0 ns by the synthesis estimate, the partition by
0.009 ns and the top by 0.018 ns. With ideal clocks and fan-out wires the
worst slack is -1.18 ns in the partition (lane coverage product) and
-1.45 ns at the top (scheduler into the active list); placement decides which
of the two estimates holds.
