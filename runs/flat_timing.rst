Flat timing of the routed top
=============================

The flat timing check (``make check-flat-timing``) reads the routed top and
partition netlists, links the four partition copies, and reads each
level's extracted parasitics, one corner and mode per session. The figures
below are those of the partition built from commit e1dd580 and the top
built from commit c78c032 (the scheduler's image drain charge and the
lane-group cost), with the check as corrected at commit ed8491b. The release run of commit
dd44064 rebuilt the same layouts and gave the same figures in every
session (run record Release 1.0 from a clean checkout).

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
     - +3.126
     - 0.000
     - +0.052
   * - slow, shift
     - +2.037
     - 0.000
     - +0.093
   * - fast, shift
     - +5.467
     - 0.000
     - +0.052

Both latency bounds hold. The span bus has four register stages from the
issue register to P3's input register, so a beat is there four cycles after
issue (bound five), and every hop has at least 5.19 ns of setup and 0.79 ns
of hold slack in functional mode at the slow corner. A stall raised in P3
passes the stall registers of P3, P2, P1, P0 and the top and holds the issue
register five cycles later (bound five), with at least 3.65 ns of setup and
0.53 ns of hold slack on each hop.

.. code-block:: text

   issue        P0 input        146     5.667     0.791
   P2 input     P3 input        146     5.185     1.049
   P0 stall     top stall         1     6.530     0.673
   top stall    issue           146     3.649     0.532

The least hold slack, +0.052 ns at the fast corner, is inside a partition,
from a lane's address register into its line-buffer SRAM. In scan shift
the least setup slack is the test-mode reset from ``rst_n`` into the
partitions, at +2.037 ns. The layout of commit e1dd580 had missed it by
-0.632 ns, and the record "Top reset into the partitions" gives the cause
and the fix.

Until commit ed8491b the check renamed the partition copies in the top's
netlist but not in the top's parasitics. Reading them dropped 2,002 of the
top's wire ends at partition pins, so those wires were timed without the
partitions' pins, and slacks there were off by up to +0.21 ns setup and
-0.17 ns hold (found by the hand-off check of the partition's timing views,
run record Hand-off views and their checks). The figures that earlier
versions of this record gave for the layout of commit f8b3bc4 came from
that session. Its least hold slack, +0.015 ns on the AXI read data inputs,
was on a path of the top alone. In the rebuilt top the five least hold
paths of the core clock are all SRAM address paths in the partitions. The check now renames the copies in a
copy of the parasitics as well, fails unless all four are renamed, and
drops no wire end. ``make check-flat-timing-bad-spef`` gives the copies
other names in the parasitics and fails with "renamed 0 of 4 partition
copies in the top's parasitics".
