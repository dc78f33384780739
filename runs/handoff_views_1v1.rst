Hand-off views of release 1.1
=============================

Release 1.1 hands the chip team the partition ``sre_strip`` as it was built
for 1.0 and the top ``sre_top`` with its functional ECO (blue-first pixel
order). ``make handoff`` now takes the top from the folder named in
``HANDOFF_TOP``, which is the ECO's ``build/bgr`` unless it is set, and
``HANDOFF_TOP=build/top`` builds the same package from the 1.0 top. The
timing models of both levels and the top's abstract are no longer copied
from the flow's views. The hand-off writes them with its own script,
``scripts/handoff_views.tcl``, from the database in the source folder.

The figures of this record come from the package built in the working
checkout at commit 19c06f6, on the ECO's final layout, and the release run
of commit 1d3f9d3, whose scripts and layouts are the same, rebuilt and
checked the package again (run record Release 1.1 from a clean checkout).

Cause
-----

The kit's extraction rules are nominal only. Sign-off times the slow corner
with the extracted capacitance scaled by 1.12 and the fast corner with it
scaled by 0.88, and the package's SPEF files carry the same scale in their
``*C_UNIT`` line. The flow's views (``flow/common/views.tcl``) read the
nominal ``final.spef`` at every corner, so the 1.0 slow model of the
partition is a little too fast and its fast model a little too slow. The
released model check did not show this, because it timed both the model
and the flat top on the typical SPEF at every corner.

Fix
---

Each corner's model is now written in a session of its own, from that
corner's SPEF in the package, with the constraints read without port
drivers (``SRE_VIEWS=1``) as the flow does. The top's sessions read the
partition by the package's model of the same corner, not by the nominal one
in ``build/strip/views`` that the top's layout read, and the slow session
also writes the top's abstract from the ECO's database. The partition's
abstract is still the one in ``build/strip/views``, which the top was laid
out against. The flow's views stay as they are, because the top's layout
reads them and 1.0 must rebuild exactly.

The model check (``handoff-check-arcs``) now reads each corner's own SPEF
files for both the model and the flat view. Three guards were added, and
each was seen to fail on a bad input (see Bad cases):

- The rule reads back the wire capacitance of ``clk`` in each model
  session's log and fails unless it is the typical value times the corner's
  scale.
- The model check fails unless the ``*C_UNIT`` line of both SPEF files is
  the corner's scale.
- The constraints check fails when the package's DEF is not the final DEF
  of the source folder, so that a package of the 1.0 top is never checked
  against the ECO's database.

.. code-block:: text

   views: strip slow, clk wire 0.04860 pF, 1.1201 times typical, scale 1.12
   views: strip fast, clk wire 0.03819 pF, 0.8802 times typical, scale 0.88
   views: top slow, clk wire 0.02132 pF, 1.1197 times typical, scale 1.12
   views: top fast, clk wire 0.01675 pF, 0.8797 times typical, scale 0.88

With the typical SPEF the script gives the flow's views byte for byte. The
partition's typical model and abstract equal those in ``build/strip/views``,
and with ``HANDOFF_TOP=build/top`` the top's typical model and abstract
equal those in ``build/top/views``. Reading the SPEF before the constraints,
as sign-off does, gave the same slow model byte for byte, so the script
keeps the flow's order. The ECO's abstract has the same pins, shapes and
antenna figures as the 1.0 top's. It differs only in its obstructions,
where 540 rectangles of the 1.0 abstract are replaced by 556.

Results
-------

The model check compares the worst setup and hold slack through 18 ports of
each partition copy, 126 paths a corner, with a margin of 0.10 ns. The
largest difference, model minus flat, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - 1.0 package, typical SPEF (check as released)
     - 1.0 package, corner's SPEF
     - 1.1 package, corner's SPEF
   * - slow
     - -0.017
     - +0.127 (8 paths over, FAIL)
     - -0.017
   * - typ
     - +0.014
     - +0.014
     - +0.014
   * - fast
     - -0.014
     - -0.058
     - -0.012

The 1.0 package is the one that the release run left in ``build/handoff``.
The package of the 1.0 top built by the new rule (``HANDOFF_TOP=build/top``)
gave the same three figures as the 1.1 package. Lines of the reports for
``u_strip0``, before and after:

.. code-block:: text

   copy      pin                check  model_ns   flat_ns   diff_ns
   slow, 1.0 package
   u_strip0  drain_in_valid     setup     5.605     5.487    +0.118  over
   u_strip0  drain_out_valid    setup     1.177     1.050    +0.127  over
   u_strip0  drain_out_valid    hold      1.953     2.069    -0.116  over
   slow, 1.1 package
   u_strip0  drain_in_valid     setup     5.489     5.487    +0.002
   u_strip0  drain_out_valid    setup     0.980     0.985    -0.005
   fast, 1.0 package
   u_strip0  drain_out_valid    hold      0.736     0.684    +0.052
   fast, 1.1 package
   u_strip0  drain_out_valid    hold      0.395     0.392    +0.003

So the 1.0 slow model was optimistic in setup by up to 0.127 ns on the
drain chain, and the 1.0 fast model optimistic in hold by up to 0.052 ns.
The 1.0 package fails the corrected check at the slow corner. Note that the
``drain_out_valid`` slacks of the two packages differ because the ECO
changed the display output that this path ends in.

Flat timing with the scaled parasitics
--------------------------------------

The same cause affects the flat timing check (``make check-flat-timing``),
which reads each level's ``final.spef``, that is the nominal extraction, at
both corners. We ran it on the 1.0 layouts with the scaled SPEF files of
the release's package instead:

.. list-table::
   :header-rows: 1

   * - session
     - nominal SPEF, as released (ns)
     - scaled SPEF (ns)
   * - slow func, setup WNS
     - +0.259
     - +0.059
   * - slow func, hold WNS
     - +0.093
     - +0.093
   * - fast func, setup WNS
     - +3.126
     - +3.158
   * - fast func, hold WNS
     - +0.052
     - +0.028

Every path still meets, and both bus bounds hold (4 and 5 cycles). The
least setup slack at the slow corner is inside the partition lanes
(``g_lane[0].u_lane.p1_slope_right[1]`` to ``p2_cover[1]``), and the least
hold slack at the fast corner is from the AXI port's entry register into the
odd image staging SRAM. So the optimism of the 1.0 models hid no miss in
the 1.0 layouts, but the released flat figures overstated the margin. The
flat check reads the scaled parasitics since commit 62eebda (run record
Flat timing of the routed top).

Bad cases
---------

Every target below failed on the 1.1 package, as it must:

.. list-table::
   :header-rows: 1

   * - target or input
     - report
   * - ``handoff-check-abstract-bad``
     - 3 differences, FAIL
   * - ``handoff-check-gds-bad``
     - ``has no layout``, FAIL
   * - ``handoff-check-arcs-bad`` (fast model at the slow corner, now with
       the slow SPEF)
     - 126 of 126 paths over, largest +1.577 ns, FAIL
   * - ``handoff-check-sdc-bad``
     - setup WNS 0.2587 against 0.3807 ns, FAIL
   * - ``handoff-check-listing-bad``
     - ``not listed: extra.txt``, ``checksum: sre_strip.v: FAILED``, FAIL
   * - ``handoff-check-scan-bad``
     - ``traced ... 724 ..., recorded ... 725``, FAIL
   * - slow model session given the typical SPEF
     - ``clk wire 0.04339 pF, 1.0000 times typical, scale 1.12``, the rule
       stops
   * - model check on a copy of the package whose slow SPEF files are the
       typical ones
     - ``*C_UNIT '1' PF, where the slow corner takes 1.12``, FAIL
   * - ``handoff-check-sdc`` on a package of the 1.0 top, with
       ``HANDOFF_TOP`` left at ``build/bgr``
     - ``sre_top.def is not build/bgr/final.def``, FAIL

The last guard also caught a real case. The ECO's layout was written again
while the first 1.1 package was being checked, and the constraints check
stopped on the changed DEF. The package was then built again.

Commands
--------

.. code-block:: sh

   make handoff
   make handoff-check
   make -k handoff-check-abstract-bad handoff-check-gds-bad handoff-check-arcs-bad \
     handoff-check-sdc-bad handoff-check-listing-bad handoff-check-scan-bad
   make handoff HANDOFF_TOP=build/top
   make handoff-check HANDOFF_TOP=build/top

The 1.0 figures came from ``make handoff-check-arcs HANDOFF=FOLDER
HANDOFF_CHECK=FOLDER2``, with a copy of the release's package as ``FOLDER``,
once with the released rule and once with the new one (``make -i``, so that
the failing slow corner does not stop the other two). The flat sessions
were ``make check-flat-timing FLAT_SESSIONS=slow-func
FLAT_TOP_SPEF=FOLDER/sre_top_slow.spef
FLAT_STRIP_SPEF=FOLDER/sre_strip_slow.spef CHECKS=FOLDER3``, and the same
for ``fast-func``. ``make handoff`` takes about 40 s and ``make
handoff-check`` about 1.5 minutes.

Not checked
-----------

- The 1.1 package holds the ECO's layout as it stood during this work. Its
  own sign-off had not finished, so the package must be built and checked
  again from the ECO layout that ends in SIGNOFF PASS.
- Sign-off of the top, and the ECO's sign-off configuration, read the
  partition by the nominal models in ``build/strip/views``, not by the
  corrected models of the package.
- The top's own models are not compared with anything, since no level above
  reads them yet. Their typical view was shown equal to the flow's.
- The models hold functional mode only, and only 18 of the partition's
  ports are compared with flat timing.
- The scaled SPEF files were not compared with sign-off's own extraction,
  which uses its own rules and via resistances.
- No chip-level tool has read the views.
