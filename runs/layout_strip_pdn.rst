Partition power grid: Metal4 straps
===================================

The first grid of the partition had Metal1 rails, Metal5 straps across the
whole partition and TopMetal1 straps as supply pins, joined by vias from
Metal1 to TopMetal1 and from Metal5 to TopMetal1. The grid builder stopped on
it, on a stand-in netlist with the real outline and SRAMs:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 18.6800) - (1609.9200, 34.2400) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (0.0000, 41.3600) - (1609.9200, 56.9200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Every reported channel is a band around a Metal5 strap, and the error goes
away when the Metal5 straps are left out. Narrower straps (1.0 um) and straps
set between two rails only moved the bands. The builder does not join the
Metal1 rails to TopMetal1 through a layer that carries straps of its own.

We added Metal4 straps (1.8 um every 75.6 um, under the TopMetal1 straps) and
join the layers in order: Metal1 to Metal4, Metal4 to Metal5, Metal5 to
TopMetal1. The SRAM grid is unchanged: Metal5 straps every 10.08 um across
the SRAMs' Metal4 supply pins, joined to TopMetal1.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - Metal1, Metal5, TopMetal1
     - PDN-0179, no grid written
   * - Metal1, Metal5 (1.0 um), TopMetal1
     - PDN-0179, six channels left
   * - Metal1, Metal4, Metal5, TopMetal1
     - built, check_power_grid finds VDD and VSS connected

The Metal4 straps take about 5% of the Metal4 tracks, also in the corridor
where the span bus runs on Metal4. Static IR drop has not been analysed yet.
