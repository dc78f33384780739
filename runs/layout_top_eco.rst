Top routing ECO: Metal1 beside the blocks
=========================================

The whole sign-off of the top with the partitions' own reset branch passed
29 checks and failed DRC on two markers of the kit's rule M1.e, both in the
top's own area below an image staging SRAM:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 2852 s
         fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least
         one line is wider than 0.15 um and the parallel run is more than 1.0 um
         is 0.22 um' at (1111.49, 3514.73) in sre_top, (1181.14, 3514.73) in sre_top

The router had run net9257 (a repeater net) on Metal1 from x = 1,044.0 to
1,209.1 um at y = 3,514.56 um, just under the lower edge of
``u_image_fetch.u_staging_odd.u_macro``. The wire is 0.16 um wide and ends
0.18 um below the macro's own wide Metal1, which the macro's abstract does
not show, so the router saw no fault. The partition's DRC found no such
fault.

The top now has a routing ECO stage (``flow/top/eco.tcl``) between detailed
routing and the final stage. It puts Metal1 routing obstructions on a band
of 1 um around every block (SRAMs and partitions), finds the nets that have
Metal1 in such a band, destroys their wires, and routes them again with the
incremental global and detailed router. The stage stops with an error when
any net still has Metal1 in a band. On this database it found 342 nets,
most of them short Metal1 jogs at the SRAM pins and the partition edges.

.. code-block:: text

   eco: 342 nets with Metal1 beside a block: ...
   [INFO DRT-0199]   Number of violations = 214.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - routed top, flow figures
     - before the ECO
     - after the ECO
   * - setup, slow, functional (ns)
     - +0.462
     - +0.461
   * - setup, slow, shift (ns)
     - +1.325
     - +1.344
   * - hold, fast (ns)
     - +0.061
     - +0.045
   * - router violations
     - 0
     - 0
