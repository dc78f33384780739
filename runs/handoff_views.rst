Hand-off views and their checks
===============================

``make handoff`` writes every view of both levels into ``build/handoff``
from the files that each level's last final stage left, and ``make
handoff-check`` checks the views against the layout and against flat
timing. The results below are those of the release run, ``make -k
signoff`` in a fresh clone of commit dd44064 (run record Release 1.0 from
a clean checkout), where both targets ran after both levels had passed
sign-off. The bad cases were run while the checks were written, on the
signed-off partition and an earlier build of the top.

What changed in the rule
------------------------

The old rule depended on ``strip`` and ``top``, so that a hand-off could
start a layout run, and it copied one SPEF per level and the committed SDC,
which reads its mode from the environment and sources the sign-off helper.
The new rule names no layout target. It fails when a level's database,
DEF, GDS, netlist, parasitics or scan record is missing or older than the
database, writes the timing views again (with the DEF held as it is) when
they no longer match the final DEF, and fails unless the top was laid out
against the partition's views as they are now. ``make -n handoff`` lists no
layout stage.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - before
     - after
   * - rule inputs
     - ``strip top strip-views top-views``
     - built files only, checked for age and for the views' inputs
   * - DEF
     - none
     - ``sre_LEVEL.def``
   * - SPEF
     - one file a level
     - one file a sign-off corner (below)
   * - SDC
     - the committed file
     - one file a mode, written by the timer on the routed layout
   * - scan
     - none
     - chains and flop order, traced in the final database
   * - listing
     - none
     - ``sre_handoff.sha256`` with the commit and the files that differ

The kit's OpenRCX rules are nominal only. Sign-off times the slow corner
with their capacitance scaled by 1.12 and the fast corner by 0.88, so
``sre_LEVEL_typ.spef`` is the flow's extraction as it is, and the slow and
fast files differ from it only in their ``*C_UNIT`` line (1.12 and 0.88
PF). Read back in the timer, the partition's ``rst_n`` net gave 0.64,
0.72 and 0.57 fF of wire capacitance from the typical, slow and fast files.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - check (target)
     - how
     - result
   * - scan description (``handoff``)
     - each chain traced in ``final.odb`` from its ``scan_in`` port through
       buffers, inverters and scan flops (SCD in, Q out) to a ``scan_out``
       port, and compared with the stitcher's record
     - partition 6 chains of 724 to 725 flops, top 33 chains (24 through
       the partition copies, 8 of 618 to 619, one of 148 on ``ring_clk``),
       every chain equal to its record, no flop on an odd number of
       inverters, every scan flop on one chain, every scan enable from
       ``scan_en``
   * - abstract (``handoff-check-abstract``)
     - LEF read as a library beside the routed DEF: SIZE and origin
       against the die area, and every pin's name, direction, use, layers
       and shapes, exactly
     - partition 1,669.92 x 699.30 um, 386 pins, 790 shapes; top
       1,729.92 x 4,010.58 um, 352 pins, 3,071 shapes; no difference
   * - merged GDS (``handoff-check-gds``)
     - every cell under the top cell defined and holding layout, and the
       partition and each SRAM placed with shapes of their own
     - top 917 cells, ``sre_strip`` 13,433,097 shapes, the five SRAM
       macros 717,570 to 4,220,128 shapes each
   * - timing model (``handoff-check-arcs``)
     - the top timed once with the partition as its Liberty model and once
       flat, with the same nominal parasitics, and the worst slack through
       18 partition ports of each copy compared, margin 0.10 ns
     - 126 setup and hold paths a corner; largest difference slow
       -0.017 ns, typical +0.014 ns, fast -0.014 ns
   * - constraints (``handoff-check-sdc``)
     - the written file read with no mode variable against the project's
       SDC read in that mode, on the routed layout: WNS and TNS of setup
       and hold, clocks and the lines of ``check_setup -verbose``
     - all six figures equal in both modes of both levels
   * - listing (``handoff-check-listing``)
     - commit line, every file in the listing once, nothing listed that is
       absent, every checksum right
     - 34 files, with the commit dd44064 and no file of the checkout
       differing from it
   * - LEF pins of the top
     - as above
     - the supply pins carry, as in the DEF, shapes on Metal1 and Metal5
       besides the TopMetal2 straps (VDD 886 Metal1, 267 Metal5 and 201
       TopMetal2 shapes)

The timing model check compares whole paths, so a path from one partition
copy to the next uses two arcs of the model. Port-to-register paths are
those of ``u_strip0``'s span inputs from the top's issue register, and
register-to-port paths are those of ``u_strip0``'s drain, stall and ready
outputs into the top. Lines of the slow corner's report, with one path of
each kind, the largest difference and a port without a path:

.. code-block:: text

   copy      pin                check  model_ns   flat_ns   diff_ns
   u_strip0  span_in_valid      setup     6.007     6.004    +0.003
   u_strip0  drain_out_valid    setup     1.382     1.387    -0.005
   u_strip1  span_in_beat[127]  setup     6.089     6.106    -0.017
   u_strip3  stall_in           setup      none      none         -

The foot copy has no partition below it, so its ``stall_in``, ``ready_in``,
drain inputs and span outputs carry no path in either view.

Bad cases
---------

Every check has a target that feeds it a bad input, and each one failed:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - bad input
     - report
   * - ``handoff-check-abstract-bad``
     - partition LEF with SIZE 0.48 um wider, ``span_in_valid`` an output
       and one ``stall_in`` shape 0.96 um east
     - all three differences, FAIL
   * - ``handoff-check-gds-bad``
     - partition GDS with the SRAM cell emptied
     - ``has no layout``, ``holds no shapes``, FAIL
   * - ``handoff-check-arcs-bad``
     - the fast model timed at the slow corner
     - 126 of 126 paths over the margin, FAIL
   * - ``handoff-check-sdc-bad``
     - the partition's shift file taken for its functional mode
     - setup WNS 0.3807 against 0.2587 ns, FAIL
   * - ``handoff-check-listing-bad``
     - a copy of the folder with a file added and one checksum changed
     - ``not listed: extra.txt``, ``checksum: sre_strip.v: FAILED``, FAIL
   * - ``handoff-check-scan-bad``
     - the partition's record with chain 1 one flop longer
     - ``traced ... 724 ..., recorded ... 725``, FAIL

Two faults turned up while the checks were written. The first listing
named its own temporary file, since the file list was taken while the
listing was being written; the listing check caught it, and the rule now
leaves that file out. The first flat view of the timing model check linked
only one partition copy and annotated its parasitics alone, which gave
differences of up to 1.05 ns; the copies are now found by name.

Flat timing and the top's parasitics at the partition pins
----------------------------------------------------------

The project's flat timing renamed the partition copies in a copy of the
top's netlist but read the top's SPEF as it was, so the top's wires lost
their nodes at the partition pins (2,002 warnings STA-1647 and STA-1654 in
one session). The timing model check renames the copies in the SPEF's name
map too. With the SPEF as it was, the flat slack through
``u_strip0/drain_out_data[47]`` came out 0.213 ns higher in setup and
0.170 ns lower in hold than with the nodes kept. The flat timing check now
renames them as well (commit ed8491b, run record Flat timing of the routed
top).

Not checked
-----------

- The Liberty models hold functional mode only, and each was written at
  its corner from the nominal extraction, not from the scaled one that
  sign-off uses at the slow and fast corners.
- Only 18 of the partition's ports were compared with flat timing, and
  only in functional mode. ``rst_n``, ``strip_id`` and the scan ports were
  not.
- The netlists were not compared with the DEF or the GDS here; sign-off's
  LVS and the equivalence proof cover the layouts they were run on.
- The SPEF files were not compared with sign-off's own extraction, which
  adds its own via resistances.
- No chip-level tool read the views. Whether a chip router connects the
  top only on its TopMetal2 supply straps, and not on the Metal1 and
  Metal5 shapes of its supply pins, is open.
