Partition sign-off of the routed layout: modes and port buffers
===============================================================

The first routed partition went to sign-off with the slack, electrical,
clocks, routing and antenna groups. Routing, antennas and clocks passed.
Two groups failed:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -2.4603 ns (at least 0), rst_n to g_lane[3].u_lane.p3_write$_DFFE_PP0P_/RESET_B; 24 of 96 endpoints miss
   fail port_buffers: 43 ports meet logic with no buffer or pad between: drain_in_data[13], ...

The flow had timed the functional mode alone. In shift mode ``test_mode``
routes ``rst_n`` straight onto the reset tree, which has a 4.0 ns bound from
the port. Repair had only seen the synchronized reset, which has a whole
cycle, and had built the tree as a chain of 23 small buffers (6.1 ns). The
stages from placement on now read both modes of the constraints, with a
scan shift scene at each corner, so repair sees this path and the scan
shift paths. The ports got buffers after the scan chains are stitched,
because stitching joins the scan ports directly.

The next run passed slack but failed slew on the scan enable tree:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 86 pins over; worst g_lane[1].u_lane.p2_cover[1]$_DFFE_PP_/SCE 2.702 ns (at most 1)

With several scenes in one session, the timer gives a net under case
analysis a default slew of 0.22 ns, so neither repair nor the limit report
saw the ``scan_en`` and ``test_mode`` trees. A session with one corner
showed the same pin at 2.36 ns. Each stage now lifts the case analysis on
these two ports for its electrical repair and its limit report, and reads
the constraints again for timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - setup slack, all modes and corners (ns)
     - -2.460
     - +0.242
   * - hold slack (ns)
     - +0.008
     - +0.073
   * - slew violations
     - 12
     - 0
   * - ports without a buffer
     - 43
     - 0
   * - router violations, antennas
     - 0, 0
     - 0, 0

After the top showed slews that sign-off reads up to a fifth above the
flow's extraction, both levels gained a repair round on extracted wires
after detailed routing, with a fifth of the slew limit in hand. The
partition's figures then became 0.154 ns of setup and 0.023 ns of hold
slack at sign-off, with every group of the five still passing.

Only these five groups were run. DRC, LVS, power, IR drop and the
functional checks of the netlist are still to do.
