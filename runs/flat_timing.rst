Flat timing of the routed top
=============================

The flat timing check (``make check-flat-timing``) read the routed top and
partition netlists built from commit e1dd580, linked the four partition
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
     - +3.144
     - 0.000
     - +0.052
   * - slow, shift
     - -0.632
     - -3.238
     - +0.093
   * - fast, shift
     - +4.430
     - 0.000
     - +0.052

Both latency bounds hold in the routed top. The span bus has four register
stages from the issue register to P3's input register, so a beat is there
four cycles after issue (bound five), and every hop has at least 5.31 ns of
setup and 0.73 ns of hold slack in functional mode at the slow corner. A
stall raised in P3 passes the stall registers of P3, P2, P1, P0 and the top
and holds the issue register five cycles later (bound five), with at least
4.16 ns of setup and 0.55 ns of hold slack on each hop.

.. code-block:: text

   issue        P0 input        146     5.656     0.731
   P2 input     P3 input        146     5.312     0.953
   P0 stall     top stall         1     6.583     0.631
   top stall    issue           149     4.161     0.545

The shift-mode miss is the reset in test mode. There the partitions' reset
synchronizers are bypassed and ``rst_n`` drives their flops directly. The
top's constraints give ``rst_n`` 8.0 ns and leave 4.0 ns of it to the
partition, but the partition's timing view carries no arc on its ``rst_n``
pin, so the top's repair never saw its share and built a chain of small
buffers 5.96 ns long down the side channel to P2. With the partition's own
2.4 ns behind the pin, the recovery check at P2's lane flops misses by
0.632 ns. The fix is a view that carries the reset's arc, or a top
constraint that ends at the partition pins. It stays open in the pending
list.
