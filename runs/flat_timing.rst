Flat timing of the routed top
=============================

The flat timing check (``make check-flat-timing``) reads the routed top and
partition netlists, links the four partition copies, and reads each
level's extracted parasitics, one corner and mode per session. Since
commit 62eebda each corner reads the extraction with its capacitance
scaled as sign-off times that corner, by 1.12 at the slow corner and 0.88
at the fast one. Before that the check read the nominal extraction at
every corner, which made the slow corner look better and the fast corner
look worse for hold than sign-off's parasitics. The check fails unless each
copy carries its corner's scale: given the top's SPEF already scaled for
the fast corner, the slow session stops with "has no capacitance unit of 1
PF to scale". ``make check-flat-timing-bad`` and
``check-flat-timing-bad-spef`` still fail as before.

The figures below are those of the released layouts (the partition of
commit e1dd580 and the top of commit c78c032, which the release run of
commit dd44064 rebuilt byte for byte), and of the top with the release 1.1
ECO (run record Release 1.1 ECO), with the check of commit 62eebda. The
ECO leaves every figure within 0.002 ns.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ns)
     - hold WNS (ns)
     - with the ECO
     - nominal parasitics, as released
   * - slow, func
     - +0.059
     - +0.093
     - +0.059, +0.093
     - +0.259, +0.093
   * - fast, func
     - +3.158
     - +0.028
     - +3.160, +0.029
     - +3.126, +0.052
   * - slow, shift
     - +1.834
     - +0.093
     - +1.834, +0.093
     - +2.037, +0.093
   * - fast, shift
     - +5.549
     - +0.028
     - +5.549, +0.029
     - +5.467, +0.052

TNS is 0.000 in every session. Both latency bounds hold. The span bus has
four register stages from the issue register to P3's input register, so a
beat is there four cycles after issue (bound five), and every hop has at
least 5.09 ns of setup and 0.79 ns of hold slack in functional mode at the
slow corner, and 0.29 ns of hold at the fast corner. A stall raised in P3
passes the stall registers of P3, P2, P1, P0 and the top and holds the
issue register five cycles later (bound five), with at least 3.55 ns of
setup and 0.54 ns of hold slack on each hop at the slow corner, and 0.19 ns
of hold at the fast corner.

.. code-block:: text

   slow corner, func mode
   issue        P0 input        146     5.623     0.792
   P2 input     P3 input        146     5.088     1.093
   P0 stall     top stall         1     6.476     0.709
   top stall    issue           146     3.548     0.539

The least setup slack in functional mode, +0.059 ns at the slow corner, is
inside a partition, in a lane's pipeline (``p1_slope_right`` to
``p2_cover``). The partition's own sign-off, on its own extraction with
the kit's via resistances, gives that level +0.154 ns, so the flow's
extraction is the more pessimistic of the two there. The least hold slack,
+0.028 ns at the fast corner, is a path of the top alone, from the AXI
read buffer into the odd image staging SRAM (``u_axi_rd.entry`` to
``u_image_fetch.u_staging_odd``), where the top's sign-off gives +0.030 ns.
In scan shift the least setup slack is the test-mode reset from ``rst_n``
into the partitions, at +1.834 ns. The layout of commit e1dd580 had missed
it by -0.632 ns, and the record "Top reset into the partitions" gives the
cause and the fix.

Until commit ed8491b the check renamed the partition copies in the top's
netlist but not in the top's parasitics. Reading them dropped 2,002 of the
top's wire ends at partition pins, so those wires were timed without the
partitions' pins, and slacks there were off by up to +0.21 ns setup and
-0.17 ns hold (found by the hand-off check of the partition's timing views,
run record Hand-off views and their checks). The figures that earlier
versions of this record gave for the layout of commit f8b3bc4 came from
that session. Its least hold slack, +0.015 ns on the AXI read data inputs,
was on a path of the top alone. In the rebuilt top the five least hold
paths of the core clock all end at SRAMs: four lane address paths in the
partitions and, with the scaled parasitics, the AXI read buffer into an
image staging SRAM at the top. The check now renames the copies in a
copy of the parasitics as well, fails unless all four are renamed, and
drops no wire end. ``make check-flat-timing-bad-spef`` gives the copies
other names in the parasitics and fails with "renamed 0 of 4 partition
copies in the top's parasitics".
