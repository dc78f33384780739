Flat timing of the routed top
=============================

The flat timing check (``make check-flat-timing``) read the routed top and
partition netlists (the partition from commit e1dd580, the top from the
layout of the records "Top reset into the partitions" and "Top routing
ECO: Metal1 beside the blocks", after the ECO), linked the four partition
copies, and read each level's extracted parasitics, one corner and mode per
session.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - slow, func
     - +0.259
     - 0.000
     - +0.093
   * - fast, func
     - +3.290
     - 0.000
     - +0.015
   * - slow, shift
     - +2.512
     - 0.000
     - +0.093
   * - fast, shift
     - +5.732
     - 0.000
     - +0.015

Both latency bounds hold in the routed top. The span bus has four register
stages from the issue register to P3's input register, so a beat is there
four cycles after issue (bound five), and every hop has at least 5.31 ns of
setup and 0.87 ns of hold slack in functional mode at the slow corner. A
stall raised in P3 passes the stall registers of P3, P2, P1, P0 and the top
and holds the issue register five cycles later (bound five), with at least
4.74 ns of setup and 0.48 ns of hold slack on each hop.

.. code-block:: text

   issue        P0 input        146     5.532     0.904
   P2 input     P3 input        146     5.306     0.971
   P0 stall     top stall         1     6.728     0.476
   top stall    issue           146     4.741     0.569

In scan shift the least setup slack is now the test-mode reset, from rst_n
through the partitions' bypass into their flops, at +2.512 ns. The layout
of commit e1dd580 missed it by -0.632 ns, because the top had given the
branch to the partitions the whole 8.0 ns bound; the record "Top reset into
the partitions" gives the cause and the fix. The least hold slack, +0.015 ns
at the fast corner, is on the AXI read data inputs with their minimum input
delay of 0 ns.
