Partition placement, first synthesized netlist
==============================================

This is the first run of the partition flow on the synthesized netlist
(24,562 cells, 4,304 registers, four line-buffer SRAMs). The outline follows
from the cell area with every flop counted as its scan twin.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan
     - placed
   * - die and core (um)
     - 1609.92 x 725.76
     - 1609.92 x 725.76
   * - standard cells (um2)
     - 460,903
     - 497,441
   * - SRAMs with 10 um halos (um2)
     - 419,059
     - 419,059
   * - utilization
     - 61.5%
     - 66.4%
   * - setup WNS / TNS, slow corner (ns)
     -
     - +0.50 / 0.00
   * - hold WNS, ideal clocks (ns)
     -
     - -0.55
   * - placement overflow
     -
     - 0.149

Timing is read at the slow corner with the functional constraints (5% derate
early and late, 250 ps setup uncertainty), scan flops and clock gates in,
and ideal clocks. The worst paths run from the span decode in the corridor to
the lower lanes:

.. code-block:: text

   0.497 u_span_decode.op_channel[22] -> g_lane[2].u_lane.p1_channel[10]
   0.565 u_span_fifo.read_pointer[0]  -> u_span_decode.clip_valid

Repair added 331 buffers and resized 43 cells. One slew of 1.13 ns against the
1.0 ns limit is left (rebuffer7300/A). The estimated congestion picture shows
the corridor busiest, at its north end under the bus pins and where it meets
the SRAM strip.

The scan chains are stitched by location into four chains of 1,076 flops
each, since the partition has four scan ports for 4,304 flops. That is above
the target of about 1,000 flops a chain, and check_floorplan fails the four
chains. Shorter chains need more scan ports on the partition.

Not checked yet: hold (it waits for the clock tree), global routing and its
overflow, router DRC, and IR drop.
