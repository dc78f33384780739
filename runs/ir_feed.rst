Top static IR drop with a chip feed
===================================

The top's supply pins are its TopMetal2 straps, 4.0 um wide every 60 um
for each net. TopMetal2 is the horizontal layer, so the straps run east to
west across the whole die, and a VDD strap lies 30 um from each VSS strap.
Sign-off feeds every pin shape of a net as an ideal source, which is the
best that a chip can give and says little about a real feed. We ran the
top's static drop again with two sparse feeds, each in a configuration of
its own that includes ``signoff/sre_top.toml``, so the signed-off
configuration and its result stay as they are. A third configuration keeps
sign-off's feed over the pins, so that all three runs see the same layout.

The layout is the top rebuilt with the scheduler change
(``build/top/final.def`` whose SHA-256 begins with d86e257f, 1,729.92 x
4,010.58 um), with the partitions by their views. All three runs read that
same file. Power is 157.7 mW on the workload at the typical corner, as
sign-off measures it.

Feed points
-----------

``scripts/feed_points.tcl`` reads the routed DEF and finds the TopMetal2
straps of each supply net. Each generated configuration names its feed in
its first lines.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - feed
     - points
     - VDD, VSS
     - farthest place from a feed of the net
   * - pins
     - every TopMetal2 pin shape of the net, as in sign-off
     - 201, 202 shapes
     - 30 um (the next strap of the net)
   * - ring
     - the west and east ends of every strap that reaches the die edge, as a
       core ring around the block would give
     - 133, 134
     - 865 um (the middle of a strap)
   * - bumps
     - a 200 um bump array, 8 x 20 bumps centred on the die (the first at
       164.96, 105.29 um), VDD and VSS in a checkerboard, each bump on the
       nearest strap of its net below it
     - 80, 80
     - 370 um at a die corner, about 200 um elsewhere

Three straps stop short of a die edge (VDD at y = 6 um and 750 um, VSS at
y = 1,474 um), so the ring feeds them only at the end that reaches the edge,
or not at all. Those straps get their current through the rest of the grid.

We took 200 um for the bumps because C4 area arrays are usually laid at 150
to 250 um. In the checkerboard each net has a bump every 400 um along a
row, and the rows alternate, so about one strap in three takes a feed and
the others are fed through the rest of the grid. A chip that gives some core
bumps to signals feeds more sparsely than this array, but the ring result
below covers that case. By the distance from a feed, the ring is the
sparsest of the three.

The partitions draw 29.995 mW each, the figure of their own sign-off run
in ``runs/signoff.csv``, which the configurations give as
``power.macro_mw``. Sign-off would take it from the partition's run by
itself only for the same GDS file, and the top's rebuild had streamed
``build/strip/final.gds`` again.

Results
-------

.. list-table:: Worst static drop per rail (limit for the top: 1.5%, 18 mV)
   :header-rows: 1

   * - feed
     - VDD (%)
     - VDD (mV)
     - VSS (%)
     - VSS (mV)
     - at the partitions (mV)
     - run
   * - pins
     - 0.121
     - 1.45
     - 0.111
     - 1.34
     - 0.48
     - ``build/signoff/feed_pins``
   * - ring
     - 0.221
     - 2.66
     - 0.213
     - 2.56
     - 1.53
     - ``build/signoff/feed_ring``
   * - bumps
     - 0.160
     - 1.92
     - 0.166
     - 2.00
     - 1.28
     - ``build/signoff/feed_bumps``

The last column is the worst of the four partitions' supply voltages in the
solver's output, for either rail. The worst cell is in the north strip in
every run, where the top's own cells draw their current through the
strip's grid:

.. code-block:: text

   ring   drop/VDD  0.22133 % (at most 1.5), 2.66 mV at _47298_ (1243.09, 3231.57)
   ring   drop/VSS  0.21292 % (at most 1.5), 2.56 mV at _43017_ (937.838, 3000.64)
   bumps  drop/VDD  0.16008 % (at most 1.5), 1.92 mV at _28082_ (1221.72, 3231.59)
   bumps  drop/VSS  0.16642 % (at most 1.5), 2 mV at clkbuf_leaf_634_clk (1714.92, 3068.98)

The ring, the sparsest feed that we ran, keeps the top at 0.22% on the
worse rail, well within its 1.5%. With the partition's limit of 1.0% the
total stays at most 1.22% of the 2.5% per rail, and with the partition's
0.15% from its sign-off run (record "Whole sign-off runs of both levels")
it is about 0.37%. The figure at the partitions agrees with
a hand estimate. A partition's 25 mA is spread over about 12 straps of each
net, about 2.1 mA a strap, and a strap of 6.3 ohm from end to end, fed at
both ends and loaded evenly, drops I R / 8, about 1.6 mV, at its middle.

Commands
--------

.. code-block:: text

   make feed-points
   make feed-ir

``make feed-points`` writes ``signoff/sre_top_feed_pins.toml``,
``signoff/sre_top_feed_ring.toml`` and ``signoff/sre_top_feed_bumps.toml``
from the routed top and validates them. ``make feed-ir`` runs each as
``signoff run signoff/sre_top_feed_NAME.toml --only power,ir --out
build/signoff/feed_NAME -j 4``. The ir check measures its own power in the
same run, and each run took about 10 minutes.

What was not checked
--------------------

- The sources are ideal, so the drop in the bumps, the package, the ring
  and the chip's grid up to the straps is not in these figures.
- The drop inside the partitions is not in these figures. It has its own
  limit and was measured at 0.15% with ideal supplies on the partition's
  pins, not with the voltages that the top gives them.
- Only static drop at the typical corner was analysed. Dynamic drop and
  current density were not, although ``ir/NET.current.csv`` holds each
  segment's current.
- The partition's power is its own run's figure, and the activity comes
  from a simulation without cell delays, so glitch power is left out.
- The chip's real bump map is not known. The array above is one choice of
  pitch and origin.
