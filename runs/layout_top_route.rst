Top routing: channels, strip height and the partitions' clock
=============================================================

These runs took the top from placement to a routed database with the
routed partition views (1669.92 x 699.30 um). The top netlist was the one
synthesized before the scan ports grew to 33 bits, with five core chains
and one ring chain, so the scan figures below do not count.

Channel rows and the partition clocks
-------------------------------------

In the first run the tree reached the clock pins of P1 to P3 through
834 um of wire from the side channel:

.. code-block:: text

   0.457    0.024    0.036    1.006 ^ clkbuf_leaf_1_clk/Y (sg13g2_inv_16)
            1.746    0.919    1.924 ^ g_strip[1].u_strip/clk (sre_strip)
   -0.468   slack (VIOLATED)   g_strip[1].u_strip/span_in_beat[23], hold at fast

The row cutter had left no rows in the 30 um channels between stacked
partitions, only in the side channels, so no clock driver, repeater or
diode could stand next to a partition's north or south pins. The floorplan
now puts two rows back in each stack channel, between the halos.

Strip height
------------

The outline counted the channels' area as room for the strip's logic. The
placer then filled the side channels next to P0 with logic of the
scheduler and active list, and global routing failed with congestion. Its
tightest area, at (28.8, 2505.6) to (57.6, 2534.4) um, had a demand of 613%
of the detailed router's capacity (the router's own lines are in
``tools/logs/global_route.txt``).

The strip's height now follows from its cell area at 62% and its SRAMs
with their halos alone, which adds 125 um. During global placement the
side, foot and stack channels are closed to cells, and they open again
for the tree, repair and the antenna diodes. A partial blockage (25%) kept
through the later stages was tried first. It kept the tree's cells out of
the channels too, and the partition clock pins then arrived between 1.12
and 3.18 ns.

North edge
----------

Detailed routing left 9 to 15 shorts and spacing faults between north pins
and VDD on Metal2 and Metal4, all at y = 4003.02, where the last row's rail
and the ends of the straps met the die edge. The core now ends one row
(3.78 um) below the north edge.

Routed repair
-------------

A sign-off run of the routed top failed on two items:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 23 pins over; worst load_slew13372/A 1.127 ns (at most 1)
   fail setup/func/slow_1p08V_125C: -0.12207 ns, u_scheduler.render_bank$_DFFE_PP1P_/Q to u_loader.g_bank[0].u_header_high.u_macro/A_ADDR[0]

The worst path ended in a buf_1 that drove 175 fF of routed wire to a
header store. The flow's extraction had given it 0.15 ns of slack, and
sign-off's maximum wire values took 0.27 ns more. Both levels now repair
once more on extracted wires after detailed routing, with 0.15 ns of setup
margin, and keep a fifth of the slew limit in hand at global route (the
scan enable tree, which that repair cannot see under case analysis, had
come out at 1.11 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - first runs
     - last run
   * - die (um)
     - 1729.92 x 3878.28
     - 1729.92 x 4006.80 (6.93 mm2)
   * - partition clock pins, slow (ns)
     - 1.24 to 1.92
     - 1.29 to 1.47
   * - global route
     - failed (613%)
     - 663 tracks over on 651 edges, 177% at most
   * - router violations
     - not run
     - 0
   * - setup WNS slow, flow (ns)
     - not read
     - +0.418
   * - hold WNS fast, flow (ns)
     - -0.468
     - +0.072
   * - sign-off setup and hold slack (ns)
     - -0.122, not read
     - +0.030, +0.051
   * - sign-off slew violations
     - 23
     - 0

Two more runs were needed before sign-off passed its slack, electrical,
clocks, routing and antenna groups. The first still read 1.38 ns of slew
at ``scan_out[8]``, the end of a 617 um wire down the west side channel that
the flow had put at 0.75 ns, so the top's global-route repair now gives
every wire over 400 um a repeater. The second missed setup by 0.053 ns on
another address path to a header store, 0.42 ns below the flow's figure,
so the top's routed repair keeps 0.4 ns of setup margin where the
partition keeps 0.15 ns. The last run passed with 0.030 ns, which leaves
little for a larger netlist.

The die is 6.93 mm2 of the 7 mm2 cap, so a larger top netlist has little
room left. The run still has to be repeated on the netlist with the new
scan ports, and DRC, LVS, IR drop and flat timing were not run.
