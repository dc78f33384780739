Corridor tracks of the routed partition
=======================================

The statement of work plans a span bus of about 200 bits, and we built 128
(132 wires). To give a derivative that needs the full width a margin in
tracks, we measured how the routed partition uses the vertical tracks where
the bus feeds through, the corridor between the line-buffer SRAMs.

Method
------

``scripts/corridor_tracks.tcl`` reads the routed partition's DEF
(``build/strip/final.def``, with the technology, cell and SRAM LEFs) into
OpenROAD. It finds the corridor and the SRAM strip from the four macros and
walks every shape on the vertical layers (Metal2, Metal4, TopMetal1) that
reaches into the strip's height: the signal wires and vias of every net, the
supply straps and their via stacks, and the obstructions and pins of the
SRAMs and cells. A shape blocks each track on which a minimum-width wire
would break the spacing table for the shape's width, and each track takes
the highest of SRAM, cell, supply and signal that touches it. Two figures
come out for each track. At the middle of the strip (y = 246.59 um) it is
either used or free, and across the whole strip (109.62 to 383.56 um) it is
free only if nothing touches it over that height, which is what a straight
new feedthrough needs. The script also traces each span bus wire from its
south pin back through the port buffer, any repair cells and the input
register to its north pin, and checks the span and chain pin rows.

.. code-block:: text

   openroad -exit -no_splash -threads 1 scripts/corridor_tracks.tcl

It runs in about 16 s from the checkout's root and writes
``build/busplan/corridor_tracks.csv``. ``DEF`` and ``OUT_DIR`` in the
environment point it at another layout. The DEF in the build folder has
530,538 um2 of cells, the figure of the signed-off partition in
``runs/signoff.csv``.

Results
-------

.. code-block:: text

   corridor x 702.83 to 967.09, SRAM strip y 109.62 to 383.56, cut at y 246.59
   span input registers south of the SRAM strip: 32
   span bus wires by cells from pin to pin: 3 cells: 10, 4 cells: 47, 5 cells: 44, 6 cells: 27, 7 cells: 4
   band       layer      where    tracks   macro    cell  supply  signal    free    nets    span
   corridor   Metal2     cut         550       2       0       0     246     302     247      54
   corridor   Metal2     strip       550       2       0      26     388     134
   corridor   Metal4     cut         550       0       0      37     307     206     307      79
   corridor   Metal4     strip       550       0       0      37     443      70
   corridor   TopMetal1  cut          81       0       0      14       0      67       0       0
   partition  Metal2     strip      3478    2930       0      26     388     134
   partition  Metal4     strip      3478    2928       0      37     443      70
   signal nets across the cut: 554
   span bus wires across the cut: 132
   north span pins: 132 on Metal4, x 769.44 to 899.04, pitch 0.96, widest gap 4.80
   north chain pins: 51 on Metal2, x 786.72 to 882.72, pitch 1.92, widest gap 1.92
   strip  Metal2 and Metal4 1035 available,  204 free,  132 left after 72 more bus wires (7.0% of the available tracks, 35.3% of the free)
   CORRIDOR TRACKS PASS

Across the whole width the SRAMs block every Metal2 and Metal4 track outside
the corridor, so every vertical signal through the strip is in the corridor.
TopMetal1 carries only the grid there. The 554 nets at the middle of the
strip match the 554 wires of the record "Partition routing: the corridor
across the SRAM strip". The span bus is 79 of
them on Metal4 and 54 on Metal2, one wire on both, and 32 of its input
registers are placed south of the strip, so those bits cross on the way in.
Timing repair left 1 to 4 buffers or inverters on 122 of the 132 span wires,
besides the input register and the two port buffers.

.. list-table:: Corridor on Metal2 and Metal4, as built and with a 200-bit beat
   :header-rows: 1

   * - figure
     - as built (132 wires)
     - 200-bit beat (204 wires)
   * - tracks available at the middle of the strip
     - 1,061 (548 Metal2, 513 Metal4)
     - 1,061
   * - used by signals there
     - 553 (52%)
     - 625 (59%)
   * - free there
     - 508
     - 436 (41% of the available)
   * - free straight through the strip, of 1,035 available
     - 204 (134 Metal2, 70 Metal4)
     - 132 (13% of the available)
   * - free straight through on Metal4 alone
     - 70
     - -2
   * - span pin row at 0.96 um, in the 264.26 um corridor
     - 129.60 um
     - 198.72 um

Each of the 72 more wires needs one track through the strip and one pin slot
at each edge. They fit, but not on Metal4 alone along straight tracks, so a
derivative would put part of the feedthrough on Metal2 as today's bus does.

Checks on bad input
-------------------

The pin checks fail when they should. In a copy of the DEF with
``span_out_beat[0]`` moved to x = 1200 um, the script exits with 1:

.. code-block:: text

   FAIL  span:south:corridor      x 770.40 to 1200.00 inside 702.83 to 967.09
   FAIL  span:paired              1 north pins without a south pin at the same x
   CORRIDOR TRACKS FAIL: 2

On the placed, unrouted DEF (``build/strip/place.def``) the track count
gives 0 signal nets and 0 span wires across the cut and 1,035 free tracks
straight through, against 554, 132 and 204 on the routed one. A separate
count of the straight Metal2 and Metal4 segments in the DEF that cross the
cut gave 247 and 307 positions, the script's net counts per layer.

Not checked
-----------

No 200-bit partition was synthesized, placed or routed, so the margin is a
count of free tracks, not a route. The blocking rule uses the width and
parallel-run spacing table only, not end-of-line or via rules, and counts a
wire that jogs inside the corridor on every track it touches, so the
straight-through figure is the conservative one. Tracks north and south of
the SRAM strip were not counted. The count assumes the lane op to lanes 2
and 3 keeps its 244 wires. The commit that built the DEF in the build folder
was not rechecked beyond its cell area.
