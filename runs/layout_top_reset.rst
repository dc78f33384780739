Top reset into the partitions
=============================

Flat timing of the routed top from commit e1dd580 missed by -0.632 ns in
scan shift at the slow corner. In test mode rst_n passes the top's reset
select and each partition's own bypass, and drives every flop's reset
directly. Our constraints bound rst_n to 8.0 ns and leave 4.0 ns of it to
the partition, but the partition's timing view is written in functional
mode, where rst_n only reaches its synchronizer, and its pin arc is a
setup of -0.78 ns. The top's repair therefore saw 8.8 ns for the path to
each partition pin, and built a chain of small buffers 5.96 ns long down
the side channel to P2.

We first ended the top's 4.0 ns share at the partitions' rst_n pins with a
set_max_delay in the top's constraints. Read with the partition's view on
the layout of e1dd580, the four pins then missed by -0.12 to -1.50 ns. In
the first layout with the bound, the tree met it after clock tree
synthesis, but repair at global route rebuilt the reset net, which feeds
the top's own registers as well, lost the recovery paths from the core
reset synchronizer and ended at -0.374 ns (functional) and -0.789 ns
(shift). That layout was stopped before detailed routing.

Placement now puts the four partition pins behind a buffer of their own at
the reset select (``partition_reset``), so the long branch down the column
is repaired apart from the top's own tree.

.. code-block:: text

   grt slow: setup 0.014 ns (TNS 0.00), hold 0.247 ns (TNS 0.00)
   grt slow_shift: setup 0.895 ns (TNS 0.00), hold 0.247 ns (TNS 0.00)
   0.895 rst_n g_strip[3].u_strip
   1.478 rst_n g_strip[2].u_strip
   final slow: setup 0.462 ns, hold 0.152 ns; fast: hold 0.061 ns
   PASS flat timing: slow shift   (setup WNS 2.512 ns)

.. list-table::
   :header-rows: 1

   * - routed top
     - e1dd580
     - bound only (global route)
     - own branch (routed)
   * - setup, slow, functional (ns)
     - +0.420
     - -0.374
     - +0.462
   * - setup, slow, shift (ns)
     - not kept
     - -0.789
     - +1.325
   * - hold, fast (ns)
     - +0.074
     - +0.076
     - +0.061
   * - flat timing, slow shift (ns)
     - -0.632
     - not run
     - +2.512
   * - flat timing, fast hold (ns)
     - +0.052
     - not run
     - +0.015

Flat timing in functional mode is unchanged at +0.259 ns of setup, which
lies inside the partition. The least flat hold is now +0.015 ns, on the
AXI read data inputs at the fast corner (axi_rdata[63] into the read
buffer), which hold at the port with its minimum input delay of 0 ns. The
sign-off run of this layout judges the same ports with the specification's
driver.
