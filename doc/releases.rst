Semnan-SRE releases
===================

Semnan-SRE is handed to chip integration as releases of its two levels,
the partition ``sre_strip`` and the top ``sre_top``. Release 1.0 is the
design as first signed off. Every later release changes a released layout
the way a block owner changes a design after hand-off: the change stands
in patches and stages of its own. Each release's commit rebuilds its
layout as released, and releases 1.0 to 1.3.2 were each signed off by a
release run from a fresh clone of their commit. Releases 1.3.1 and 1.3.2
mend faults in the base RTL itself, and ``eco/base_1v0.patch`` takes
``rtl/``, ``model/`` and ``tb/`` back to the base from which 1.0 to 1.3
were built.

The released layouts of 1.0 to 1.3.2 break two of the kit's DRC rules
where their SRAMs touch, and their hand-off parasitics leave out the vias
(section Layouts of releases 1.0 to 1.3.2). The current checkout builds
the RTL, ECOs and settings of releases 1.0, 1.1, 1.2, 1.3 and 1.3.2
without those faults; no release has been made of those layouts yet.

Release 1.0
-----------

Release 1.0 is commit dd44064, the design as first signed off and handed
over (run record Release 1.0 from a clean checkout).

.. figure:: figures/sre_top_small.png
   :width: 210px
   :alt: routed top: shared logic and its ten SRAMs in the north strip, four partitions below

   Routed top of release 1.0, from the release run of dd44064 (run record
   Release 1.0 from a clean checkout).

Its commit rebuilds its layouts byte for byte. In the current checkout,
``make strip top`` lays 1.0 out with its SRAMs apart, ``make -k signoff-1.0``
signs that layout off, and ``make handoff HANDOFF_TOP=build/top`` builds
its package with the 1.1 views' method.

RTL freeze
----------

The RTL was frozen at commit 3643556. Each later change has its reason in
a run record:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ecc9b4d
     - the partition's ``strip_id`` assertion also waits for its reset pin
     - run record Partition strip_id assertion at the first clock edge
   * - d52619f
     - a line that holds an image is charged 240 cycles for the drain reads
     - run record Image lines at the line budget
   * - c78c032
     - shapes are costed by lane groups, and image widths above 2,040 are
       taken as 2,040
     - run record Span bus review: lane groups and wide images
   * - 5183f71
     - the partition units' assertions also wait for its reset pin
     - run record Partition assertions at the first clock edge

Release 1.1's RTL change (``CTRL.BGR``) stands outside ``rtl/``, as the
patch ``eco/bgr_rtl.patch`` (run records Release 1.1 ECO: blue-first pixel
order on the routed top, and Blue-first pixel order in the testbench).

The partition's logic is unchanged since the freeze. After the top's two
changes its synthesized cell area at the floorplan is slightly smaller
(535,564 against 537,759 um2), so its outline is one row shorter, within
the goal that the locked limits set from the outline of the freeze:

.. list-table::
   :header-rows: 1

   * - level
     - die at the freeze (um)
     - die as released (um)
     - goal (um2)
   * - ``sre_strip``
     - 1,669.92 x 699.30
     - 1,669.92 x 699.30
     - at most 1,168,000
   * - ``sre_top``
     - 1,729.92 x 4,014.36
     - 1,729.92 x 4,010.58
     - at most 6,945,000

Release 1.1: blue-first pixel order
-----------------------------------

Release 1.1 is commit 1d3f9d3: 1.0 with the blue-first pixel order
(``CTRL.BGR``), added to the routed top as a functional ECO, and hand-off
views of every corner from that corner's parasitics.
``make -k signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that
commit, with an empty build folder, rebuilt 1.0's layouts from the RTL,
applied the ECO, ended in SIGNOFF PASS at the partition, at the 1.0 top
and at the top with the ECO, passed every own check on all three, and
built and checked the 1.1 hand-off package, in 64 minutes (run record
Release 1.1 from a clean checkout). The figures of this section come from
that run.

What changed since 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip also drives a second panel whose interface takes each pixel with
blue in its high byte. ``CTRL[1]`` (``BGR``, reset 0) swaps red and blue
in every pixel of the display stream, taken once a frame when the frame's
first beat enters the display FIFO (specification, section Pixel order).
It came as a functional ECO on the released top, the way a block owner
changes a design after hand-off:

- ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and the flow's stage
  scripts keep 1.0's content. The RTL, model and testbench changes are the
  patches in ``eco/``, which ``make bgr-src`` applies to a copy in
  ``build/bgr/src``.
- ``eco/edit.tcl`` is one scripted stage on the 1.0 top's routed database.
  It adds 53 logic cells, 65 antenna diodes and 26 repair buffers, places
  them in gaps of fill with every 1.0 cell in place, routes the touched
  nets again (the router also moved some neighbours, 237 nets in all) and
  writes its own database, GDS and pictures to ``build/bgr`` (run record
  Release 1.1 ECO: blue-first pixel order on the routed top). The
  partition does not change. The order is applied where beats enter the
  FIFO, beside P0's drain outputs, because applied at the display output
  register it missed setup by 2.2 ns in the routed top (Design review,
  row 17).
- ``signoff/sre_top_bgr.toml`` signs the ECO off against the top's locked
  limits, proves it against the patched RTL's synthesis, and holds ports,
  pins, pin order, outline, placement and clock tree frozen against 1.0.
- The hand-off writes each corner's timing model from that corner's scaled
  parasitics (run record Hand-off views of release 1.1), and flat timing
  reads them the same way (run record Flat timing of the routed top).

.. figure:: figures/sre_top_bgr_cells.png
   :width: 420px
   :alt: the ECO's new cells, red, beside the partition P0's drain outputs at the foot of the north strip

   The ECO's new cells (red) beside partition P0's drain outputs at the
   foot of the north strip, drawn from the ECO's GDS by ``make bgr`` (run
   record Release 1.1 ECO: blue-first pixel order on the routed top).

Targets and results of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's figures are those of release 1.1, the top with the ECO. Where
1.0's top differs, its figure is given too.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured in the 1.1 release run
     - run
   * - core clock
     - 8.0 ns at slow, 1.08 V, 125 C, 250 ps uncertainty, 5% OCV
     - setup slack at sign-off: partition +0.154 ns, top +0.178 ns (1.0
       +0.178, top with the partition by its views); flat +0.059 ns in
       functional mode, with each corner's scaled parasitics
     - ``runs/signoff.csv``, run record Flat timing of the routed top
   * - hold
     - 50 ps uncertainty, slow and fast
     - at sign-off: partition +0.023 ns, top +0.030 ns (1.0 +0.030); flat
       +0.029 ns (1.0 +0.028)
     - ``runs/signoff.csv``, run record Flat timing of the routed top
   * - scan shift mode
     - 20 MHz, slow and fast
     - top +1.382 ns at sign-off (1.0 +1.382); flat +1.834 ns setup,
       +0.029 ns hold
     - run records Release 1.1 from a clean checkout and Flat timing of the
       routed top
   * - pixel order (1.1)
     - ``CTRL.BGR`` swaps red and blue in every pixel, one order a frame,
       reset 0, read back
     - as specified, in ``+test=core_reset`` on the RTL and on the ECO's
       netlist; 1.0's RTL fails that run
     - run record Blue-first pixel order in the testbench, sign-off
       ``bench``, ``gatesim``
   * - ECO size (1.1)
     - cells added and nets rerouted within the change's size (goals at
       most 90 and 290)
     - 79 cells added, 237 nets rerouted, no 1.0 cell moved, resized or
       removed but fill; ports, pins, pin order, outline, placement and
       clock tree frozen
     - run record Release 1.1 ECO: blue-first pixel order on the routed top
       (``frozen``, ``goals``)
   * - throughput
     - 16 pixels per cycle (goal ``bench_px_per_cycle`` >= 15.9)
     - 16.00
     - testbench ``+test=workload``
   * - line budget
     - lines costed at ``LINE_BUDGET`` render within it, with the display
       paced as the panel paces it
     - worst line 3,731 cycles at a cost of 3,960 with five full-width
       images, 3,589 at 3,940 with narrow rectangles; no underflow when
       paced
     - testbench ``+test=budget``, run records Image lines at the line
       budget and Span bus review: lane groups and wide images
   * - span latency
     - beat in P3 at most 5 cycles after issue
     - 4 cycles, every hop at least +5.09 ns setup and +0.79 ns hold at the
       slow corner
     - run record Flat timing of the routed top
   * - stall latency
     - issue held within 5 cycles
     - 5 cycles, every hop at least +3.55 ns setup and +0.54 ns hold at the
       slow corner
     - run record Flat timing of the routed top
   * - outline
     - at most 7 mm2, about 1:2.5; goal of the RTL freeze at most
       6,945,000 um2
     - 1,729.92 x 4,010.58 um, 6,937,983 um2, 1:2.32, the same in 1.1
     - ``runs/signoff.csv`` (``goals``)
   * - partition outline
     - 62% starting utilization; goal at most 1,168,000 um2
     - 1,669.92 x 699.30 um, 1,167,775 um2, 61.9% at floorplan, 70.9%
       routed
     - ``runs/signoff.csv`` (``goals``)
   * - channels
     - at most 30 um
     - 30 um between partitions and at the sides
     - ``make top-check-floorplan``
   * - layers
     - partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top up to
       TopMetal2
     - as required
     - ``signoff/*.limits.toml``
   * - static IR drop
     - partition 1.0%, top 1.5%
     - partition 0.15%, top 0.12% with every top-layer pin shape fed; 1.0's
       top 0.22% fed only at the strap ends, as a core ring gives
     - run records Release 1.1 from a clean checkout and Top static IR drop
       with a chip feed
   * - power
     - (no limit)
     - 157.7 mW on the workload at typical (1.0 157.7), each partition
       30.0 mW of it
     - ``runs/signoff.csv``
   * - cells
     - about 120,000
     - 24,436 a partition and 31,124 at the top after synthesis of the 1.1
       RTL (1.0 30,925)
     - ``runs/signoff.csv``
   * - testbench
     - self-checking, at most twelve runs
     - 12 of 12 pass, on the RTL and on both levels' netlists, in 1.0 and
       1.1
     - sign-off ``bench``, ``gatesim``
   * - mutants
     - 26 of 30, 14 of 20 in control
     - top 28 and 18 in 1.0 and 1.1, partition 28 and 20
     - sign-off ``mutants``, run record Mutants
   * - coverage
     - 90% of lines and branches
     - top 99.1% and 98.6% in 1.0 and 1.1, partition 100% and 99.2%
     - sign-off ``coverage``
   * - equivalence
     - last netlist equal to the RTL
     - both levels and the ECO's top (against the patched RTL) proved
     - ``make equivalence-strip equivalence-top equivalence-bgr``
   * - scan
     - chains of at most 1,000 flops
     - partition 6 chains of 724 to 725, top 33 chains (24 through the
       partitions), the ECO's two registers on chain 26 (621 flops), every
       chain shifts its length
     - ``make check-scan bgr-check-scan``

What is closed and what is open in 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two lists below are the state of releases 1.0 and 1.1, at commit
1d3f9d3 and its release run. The grade's state is given with release 1.2.

Closed:

- the specification (Semnan-SRE interface, with the pixel order of 1.1),
  the plan, the bus plan with port budgets and the span bus width against
  the statement of work, the integration notes and the review table, each
  with the run behind its figures;
- the reference model and the self-checking testbench, twelve runs that
  pass on the RTL and on both levels' netlists, in 1.0 and with the 1.1
  patches, with mutants and coverage above their bars;
- the cost rules, held to the line budget with the display paced as the
  panel paces it (Design review, rows 13 and 15);
- synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  antenna repair, the top's routing ECO and GDS at both levels, with no
  router violation;
- the release 1.1 ECO as a patch and one scripted stage on the routed 1.0
  top, with its own database, GDS and pictures, and 1.0 still rebuilt
  byte for byte from the same checkout;
- SIGNOFF PASS of the partition, the 1.0 top and the ECO's top in whole
  runs with ``--record`` and with ``--release``, ``goals`` passing at
  each, and ``frozen`` and ``levels`` passing at the ECO's top;
- the equivalence proof of both routed netlists and of the ECO's against
  their RTL;
- scan shift through all 6 partition chains and the 33 chains of both
  tops, and the four-state check of control outputs after reset;
- flat timing across both levels in both modes and corners, on each
  corner's scaled parasitics, with both 5-cycle bus bounds held;
- the 1.1 hand-off package (``make handoff``), with each corner's timing
  model written from that corner's parasitics, and the checks of its views
  (``make handoff-check``);
- the static IR drop of the top with a sparse feed, and the kit's density
  rules on both levels;
- CI from a fresh clone (``.ci/run``), with the ECO stage: 17 of 17 steps
  passed in 15 minutes at commit 03ce507, in two lanes side by side, and
  the clone's routed layouts of the partition, the 1.0 top and the ECO
  were those of the release run (the same final DEFs).

Open and unchecked:

- the block is handed over without metal fill: every metal layer is below
  the kit's minimum density (Metal2 at 20.9% against 35% at the top), and
  nothing is over a maximum, so the chip's fill can mend it (run record
  Metal density of both levels); the fill's own DRC and its effect on
  timing are untested;
- the sparse-feed IR figures rest on ideal sources at the feed points and
  on an assumed 200 um bump array, since the chip's bump map is not known;
  no dynamic drop or current density was analysed;
- sign-off's DRC treats the SRAMs (and, at the top, the partition) as
  black boxes, and the release run leaves out the kit's extra DRC rules,
  as the sign-off command does for a release of over 10,000 cells; the
  whole runs with ``--record`` included them and passed;
- sign-off cannot see antenna faults across a partition edge; the kit's
  antenna deck made stricter found none in either top's GDS, but was not
  seen to fail on a faulty layout of this design;
- a write of ``CTRL.BGR`` answered after the next frame's first beat has
  entered the display FIFO applies one frame later (specification, section
  Pixel order); the bench's stall case rests on one line budget of stall
  being long enough for that beat to be in the FIFO, since the ports
  cannot show it, and no write landed in exactly the FIFO-write cycle;
- sign-off times the ECO's top with the partition by the flow's nominal
  views, as 1.0's; a run with the 1.1 hand-off models gave the same slack
  (run record Release 1.1 ECO: blue-first pixel order on the routed top),
  and flat timing, on the scaled parasitics, is the stand-in;
- sign-off's comparison of each netlist with its RTL rests on 20,000
  random cycles for some compare points (the top's image fetcher row
  counters, and 375 of 14,453 points in the partition's lanes); the
  equivalence checker proves all three routed netlists in full;
- the image drain charge of 240 cycles is an upper bound from the drain's
  hold count; the budget run places the paced drain on image beats, but no
  run searches every phase of the drain against them;
- an image 2,041 to 2,047 pixels wide used to be 4 cycles over its cost;
  the width limit removes the gap, but no run showed the old gap;
- mutants that no test reaches are listed with their reasons in the run
  record Mutants, and two partition mutants are caught only by
  ``+test=ring_reset``; of eleven hand mutants of the 1.1 logic, the one
  that survives (the frame order register without its reset) cannot
  change the stream (run record Blue-first pixel order in the testbench);
- the Liberty views hold functional mode only, and no chip-level tool has
  read the views.

Release 1.2: the 140 MHz grade
------------------------------

The chip is also built in a version that runs its AXI fabric and the
engine on one 140 MHz clock. Release 1.2 is release 1.1's function laid
out again at 7.14 ns at both levels, with the top's outline, ports, pin
shapes, pin order and supply straps unchanged, so that the chip can take
either grade in the same place. The grade's sources are release 1.1's
patched copy plus ``grade/rtl.patch``. ``rtl/``, ``tb/`` and the stage
scripts keep their content for 1.0 and 1.1, and the grade's settings sit
in ``flow/*/grade_140.tcl`` behind ``SRE_GRADE=140``. Its record is the run
record The 140 MHz grade.

Release 1.2 is commit fba1284. ``make -k signoff SIGNOFF_FLAGS=--release``
in a fresh clone of it, with an empty build folder, rebuilt all five
layouts byte for byte, ended in SIGNOFF PASS at the 1.0 partition and top,
the 1.1 top and both levels of the grade, passed every own check of the
three releases, built and checked both hand-off packages, and found the
grade's top abstract equal to 1.1's in outline, every pin and pin order,
in 60 minutes (run record Release 1.2 from a clean checkout). Its first
cut, commit 8ce09cc, had failed that last comparison on three ``VDD``
shapes of the top, whose supply pins commit 3884476 then drew as 1.1's.
The grade's figures below come from the release run of fba1284.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- RTL (``grade/rtl.patch``): the active list's read is registered one
  cycle ahead, the line budget is compared with and without the image
  drain charge in parallel, and the loader keeps ``state == FETCH`` in a
  register of its own. Each came from a path that missed at 7.14 ns. No
  register on the span, stall or drain buses, and no port, reset value or
  cycle count at the ports, changed: every port is the same in every cycle
  on both RTLs in both budget runs (``make g140-trace-compare``, Port
  traces of the 140 MHz grade).
- SRAM reads: the image staging and bucket-head reads take 6.25 to
  6.70 ns at the slow corner, so their read clocks come early, from a
  buffer beside each pin fed from further up its own branch of the tree
  (staging about 1.0 and 1.2 ns, bucket heads 0.55 and 0.64 ns ahead of
  their capture registers), and read-data capture flops stand beside the
  macros' outputs.
- Layout: spare-cell islands at both levels (about 1% of the cells, for
  metal-only ECOs), Metal1 bands round the blocks from global routing on,
  and the leaf buffers that the early clocks leave idle removed by the
  routed ECO stage. The top's grid stage sets its supply strap ends and
  pin shapes to 1.1's (``flow/top/supply_pins.tcl``), since the grid
  generator ends straps by the partition's obstructions, which the
  grade's partition has elsewhere.
- Sign-off: ``signoff/sre_strip_140.toml`` and ``signoff/sre_top_140.toml``
  with the grade's locked limits; the top's ``[frozen]`` keeps release
  1.1's ports, pins, pin order and outline. The top reads the grade's
  partition by its per-corner views.
- The specification derives the grade's largest ``LINE_BUDGET``, 4,437,
  from the panel's line at 140.06 MHz, with a budget run of its own (run
  record Budget run of the 140 MHz grade).

Build the grade with ``make strip top bgr strip140 top140`` (the grade
takes 1.1's routed pins), and sign it off with ``make -k signoff-1.2``.

Targets of the grade against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - 1.1 (8.0 ns)
     - 1.2 (7.14 ns)
     - run
   * - setup slack at sign-off, slow corner
     - partition +0.154 ns, top +0.178 ns
     - partition +0.249 ns (at least 0.1 asked), top +0.263 ns
     - ``runs/signoff.csv``
   * - hold slack at sign-off, fast corner
     - partition +0.023 ns, top +0.030 ns
     - partition +0.081 ns, top +0.047 ns
     - ``runs/signoff.csv``
   * - flat timing, func, slow / fast
     - +0.059 ns setup
     - +0.173 ns setup, +0.048 ns hold (shift +1.375 ns)
     - ``make g140-check-flat-timing``
   * - span and stall bounds
     - 4 and 5 cycles
     - 4 and 5 cycles (every hop at least +4.72 and +2.27 ns setup)
     - ``make g140-check-flat-timing``
   * - AXI and display port budgets
     - 3.6 and 2.8 ns
     - 3.6 and 2.8 ns, unchanged
     - ``signoff/sre_top_140.limits.toml``
   * - largest ``LINE_BUDGET``
     - 3,960
     - 4,437, budget run passes
     - run record Budget run of the 140 MHz grade
   * - utilization at placement (ceiling 75%)
     -
     - partition 68.3%, top 54.0%
     - ``make g140-check-floorplan``
   * - static IR drop (1.0% / 1.5%)
     - partition 0.15%, top 0.12%
     - partition 0.20%, top 0.14%
     - ``runs/signoff.csv`` (``ir``)
   * - power on the workload
     - partition 30.0 mW, top 157.7 mW with the partitions
     - partition 33.1 mW, top 174.5 mW with the partitions
     - ``runs/signoff.csv``
   * - cells after synthesis
     - 24,436 and 31,124
     - 24,139 and 30,860
     - ``runs/signoff.csv``
   * - clock tree, top, slow
     -
     - insertion 2.08 to 2.56 ns, skew 0.48 ns
     - ``make clock-report-top140``
   * - testbench, mutants, coverage (top)
     - 12 of 12 runs pass on RTL and netlists; mutants 28 and 18; 99.1% of
       lines
     - the locked bench at 7.14 ns, ``bench`` 16 of 16 items and
       ``gatesim`` 24 of 24; mutants 28 and 18; 99.1% of lines, 98.6% of
       branches
     - sign-off ``bench``, ``gatesim``, ``mutants``, ``coverage``
   * - equivalence
     - proved
     - both routed netlists proved
     - ``make equivalence-strip140 equivalence-top140``
   * - abstract against 1.1
     -
     - outline, the 350 signal pins, pin order and the 2,721 supply pin
       shapes equal
     - ``make g140-abstract-same``

What is closed and what is open in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state of the 140 MHz grade (release 1.2), at commit fba1284 and its
release run:

- closed: both levels signed off in whole runs with ``--record`` (SIGNOFF
  PASS ``sre_strip_140``, 29 passed, and ``sre_top_140``, 31 passed, with
  the kit's extra DRC rules, again on the top of 3884476); the locked
  bench on the grade's RTL and both netlists at 7.14 ns; both equivalence
  proofs; scan shift, the four-state check, flat timing in both modes at
  both corners with both bus bounds, and the floorplan checks; the budget
  run at 4,437 and its bad input; the port traces equal to 1.1's; the
  clock reports of both routed levels; static IR at the grade's power;
  the strict antenna check seen failing on a planted fault (run record
  Strict antenna check on a planted fault); the SV-276 read shown
  harmless; the top's supply strap ends and pins drawn as 1.1's, so that
  the abstract comparison with 1.1 passes on outline, every pin and pin
  order (run record The 140 MHz grade, section Supply pins); the release
  run of fba1284, with every own check passing (run record Release 1.2
  from a clean checkout); the layout stages keep to OpenROAD's commands,
  with the router's own steps in ``tools/layout_hooks.tcl``.
- open: the reset and scan enable distributions are strings of repair
  buffers (``scan_en`` reaches its 5,110 loads through 918 buffers, up to
  34 deep, ``make test-nets-top140``), which met timing but moved by a
  whole nanosecond on a small upstream change; CI runs both of the grade's
  layouts with their floorplan checks and equivalence proofs, the budget
  run, the four-state check and the port traces, and leaves out the
  grade's sign-off runs, scan shift, flat timing, clock reports and
  hand-off, which ``make -k signoff-1.2`` runs. ``.ci/run`` from a fresh
  clone of commit 7ebc272 with an empty HOME passed 26 of 26 steps in
  792 s, in three lanes, and its five routed layouts were those of the
  release run (the same final DEFs).

``signoff/pending`` is empty: no item of any level fails.

Release 1.3: the grade's engine ID
----------------------------------

From release 1.3 the 140 MHz grade reads ``ID`` = 0x53524502, where
releases 1.0 to 1.2 read 0x53524501. ``ID[7:0]`` names the clock grade:
0x01 for 125 MHz and 0x02 for 140 MHz (specification, section Engine ID).
Firmware can then tell the grades apart by ``ID``, which release 1.2
could not.

Release 1.3 is a metal-only ECO of release 1.2's routed top. It is made
from 15 spare cells that release 1.2 placed in five spare islands: 13
logic gates, and two spare buffers on a 500 um run. The gates form

.. code-block:: systemverilog

   sel = perform && !access_write && access_index == INDEX_ID

with the index compared on all six bits, at the D inputs of
``access_rdata[0]`` and ``access_rdata[1]``. No cell is added, removed,
moved or resized, and only Metal1 to Metal5 and their vias change. Of
the 34 nets that the change touches, the 10 that only gain a load keep
their wires and are extended, and the rest are routed on Metal1 to
Metal5. Every other net keeps its wires.

As with 1.1, the RTL and testbench changes are patches in ``eco/``
(``eco/id_rtl.patch`` and ``eco/id_bench.patch``) applied to a copy of the
grade's sources, and the grade's layouts keep 1.2's content. The ECO has
its own sign-off configuration, ``sre_top_140_id``, with the grade's
locked limits. Its run record is Release 1.3 ECO: the grade's engine ID.

Release 1.3 is commit aee56df. ``make -k signoff SIGNOFF_FLAGS=--release``
in a fresh clone of it, with an empty ``build/``, ended with exit 0 after
6,141 s, with SIGNOFF PASS at all six levels (1.0's partition and top, the
1.1 top, both levels of the grade and the 1.3 top) and every own check
passing; all six routed DEFs were those of the working checkout (run
record Release 1.3 from a clean checkout). The 1.3 top's sign-off with
``--record`` (the kit's extra DRC rules included) passed 31 checks, with
``frozen``, ``goals`` and ``levels`` among them, in 1,459 s. CI from a fresh
clone passed 32 of 32 steps in 1,330 s, the ECO stage with ``frozen`` and
``goals`` included.

Closed in 1.3: the engine ID of the grade, with every item of its plan
(the specification, the bench patch before the RTL patch and the stage,
goals before the first run, the start checksums, the metal-only change,
sign-off, the equivalence proof, the locked bench on the ECO, the mask
comparison, the hand-off package and the review rows E1 to E5). Open in
1.3: the four mutants that survive the grade's bench and so the 1.3
bench, and the 145 spare cells of the top that lie under or beside other
nets' wires (run record Release 1.3 ECO: the grade's engine ID, section
Weaknesses); the open items of 1.2 stand.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make id``
     - the ECO stage on release 1.2's routed top, in ``build/top140id``
   * - ``make id-checks``
     - the own checks of the ECO's top
   * - ``make id-benches``
     - the 1.3 bench runs
   * - ``make equivalence-top140id``
     - equivalence of the ECO's routed netlist with the patched RTL
   * - ``make id-handoff id-handoff-check id-abstract-same id-scan-same``
     - the 1.3 hand-off package in ``build/handoff140id``, its checks, and
       its abstract and scan description against 1.2's

Release 1.3.1: repairs of the base RTL
--------------------------------------

Release 1.3.1 is release 1.3 with three faults of the RTL mended, in
``rtl/`` itself: ``STATUS[0]`` now stays 1 until the last line of the last
frame has been issued, the bus latency assertions at the end of
``sre_top`` no longer fire on a core reset shorter than two cycles, and the
ring node synchronizes the fall of the core reset as well as its release
(run record Release 1.3.1: repairs of the base RTL). ``eco/base_1v0.patch``
takes the base back for releases 1.0 to 1.3, and release 1.4's copy takes
the repaired base under its own patches.

The top is laid out again from the RTL (``make top140repair``) with the
grade's settings and partition, 1.1's pins and supply pin shapes, and a
clock trunk built from inverters as in 1.3, so that the clock reaches the
top's registers within 0.09 ns of 1.3's. The ECO stages of 1.3
(``eco/id_*``) are not used by 1.3.1: they stay in the tree and build 1.3
as released at commit aee56df. The bench gains checks of ``STATUS[0]``
in every run, the two directed cases and four short core resets, within
its twelve runs, and ``scripts/reset_fall_check.tcl`` holds the routed top
to the rule that no ring flop takes the core reset's fall through logic.

Release 1.3.1 was released at commit 6b449c7, and commits up to 103665f
change documents only; from 33213b3 on, ``rtl/`` holds 1.3.2's mend. ``make -k signoff-1.3.1 SIGNOFF_FLAGS=--release`` from a fresh clone
of a8ca4cd, with an empty ``build/`` and HOME, rebuilt the 1.0 partition and
top, the 1.1 ECO, the grade's partition and the 1.3.1 top, and gave SIGNOFF
PASS for the partition, every own check, the equivalence proof, the bench
on 1.3's RTL, the clock report and the hand-off checks. The top failed only
``record``, since that commit's ``runs/signoff.csv`` had no 1.3.1 rows yet.
Its release run, repeated once e57a452 had committed the rows, gave SIGNOFF
PASS with 31 checks, and ``repair-abstract-same`` passed once 6b449c7 built
the 1.2 top that it compares against. The routed DEFs of the clone were
those of the working checkout at that commit (1.3.1 top 1322529e, 1.2 top c9d659eb, grade
partition 7e6344d9). CI from a fresh clone of f118946 with an empty HOME
passed 40 of 40 steps in 1,569 s.

Closed in 1.3.1: the three repairs with a test each that fails on 1.3's RTL
and passes on 1.3.1's, the structural reset fall check, the flow gate on
every level that CI routes, and the layout with its sign-off, own checks
and hand-off. Open: the reset fall check reads functional mode only, and
the four mutants that survive the grade's bench still survive.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make top140repair``
     - the 1.3.1 top from the RTL to GDS, in ``build/top140repair``, after ``make strip top bgr strip140``
   * - ``make -k signoff-1.3.1`` (at commit 6b449c7)
     - its sign-off run, own checks, reset fall check, equivalence proof, clock report and hand-off
   * - ``make repair-bench-old-rtl``
     - the 1.3.1 bench on 1.3's RTL, which must fail on each new check
   * - ``make repair-reset-fall repair-reset-fall-bad``
     - the reset fall check on the 1.3.1 top, and on the 1.0 top where it must fail
   * - ``make repair-handoff repair-handoff-check repair-abstract-same``
     - the 1.3.1 hand-off package in ``build/handoff140repair``, its checks, and its abstract against 1.2's

Release 1.3.2: BUSY answers after a short core reset
----------------------------------------------------

Release 1.3.2 is release 1.3.1 with one more fault of the base RTL mended:
a write that the ring node took in the two or three ring cycles before it
saw a short core reset was answered BUSY and still performed. After its
own reset the core now performs no access until it has seen the node's copy
of the reset low, the request low and the copy high again (commit 33213b3).
The top is laid out again from the RTL at the level ``top140repair`` with
1.3.1's settings on the grade's partition (DEF 14c229f6). Release 1.3.1
builds at commit 103665f; ``repair/rtl_1v3_1.patch`` takes the mend back
for ``make repair-bench-1v3-1-rtl``, which must fail (run record Release
1.3.2: BUSY answers after a short core reset).

.. figure:: figures/sre_top140repair_1v3_2_small.png
   :width: 210px
   :alt: routed top of release 1.3.2 as released: shared logic and its ten SRAMs in the north strip, four partitions below

   Routed top of release 1.3.2 as released (DEF sha256 14c229f6, commit
   593f61e), with its SRAMs touching (section Layouts of releases 1.0 to
   1.3.2). Full size: ``figures/sre_top140repair_1v3_2.png``.

Release 1.3.2 is commit 593f61e.
``make -k signoff-1.3.2 SIGNOFF_FLAGS=--release`` from a fresh clone of
593f61e, with an empty ``build/`` and HOME, rebuilt the 1.0 partition and
top, the grade's partition, the 1.2 top and the 1.3.2 top, and passed in
38 minutes: SIGNOFF PASS for the partition (29 checks) and the top (31),
scan shift, the four-state check, flat timing in its four sessions, the
floorplan check, the reset fall check and its bad case, the equivalence
proof, the bench on 1.3's and on 1.3.1's RTL, the clock report, the
hand-off checks and the abstract against 1.2's. The clone's routed DEFs
were those of the working checkout at that commit (1.3.2 top 14c229f6, grade partition
7e6344d9, 1.2 top c9d659eb, 1.0 top d86e257f, 1.0 partition cbf04fcb).
CI from a fresh clone of 3045484 with an empty HOME passed 41 of 41 steps
in 1,745 s.

==========================  ===============  ===============
top                         1.3.2            1.3.1
==========================  ===============  ===============
setup at sign-off, slow     +0.126 ns        +0.108 ns
hold at sign-off, fast      +0.043 ns        +0.033 ns
flat setup, functional      +0.093 ns        +0.050 ns
flat hold, fast             +0.023 ns        +0.040 ns
shift mode setup, slow      +0.732 ns        +1.364 ns
clock at the registers      2.158, 0.954 ns  2.108, 0.908 ns
power, workload             176.1 mW         176.1 mW
static IR drop              0.16%            0.16%
cell area                   657,542 um2      648,483 um2
cells after synthesis       31,754           30,967
==========================  ===============  ===============

Closed in 1.3.2: the mend with a test that fails on 1.3.1's RTL and passes
on 1.3.2's, the layout with its sign-off, own checks and hand-off. Open:
the reset fall check reads functional mode only, and the four mutants that
survive the grade's bench still survive.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make top140repair``
     - the 1.3.2 top from the RTL to GDS, in ``build/top140repair``, after ``make strip top bgr strip140``
   * - ``make -k signoff-1.3.2``
     - its sign-off run, own checks, reset fall check, equivalence proof, the bench on 1.3's and 1.3.1's RTL, clock report and hand-off
   * - ``make repair-bench-1v3-1-rtl``
     - the bench's ``core_reset`` run on 1.3.1's RTL, which must fail on a write answered BUSY and performed

Layouts of releases 1.0 to 1.3.2
--------------------------------

The GDS of every release, 1.0 to 1.3.2, breaks the kit's DRC rules NW.b
(NWell space) and M2.b (Metal2 space) where two SRAMs touch. The partition
places its two rows of line buffers back to back, and the top its header,
staging and bucket/link pairs, with the buckets and the links also side
by side, all with no space between them. The kit's SRAM layouts draw
NWell up to their outline and Metal2 0.03 um inside it, so two touching
SRAMs leave 0.06 um of Metal2 space against 0.21 um. Sign-off's DRC takes
the SRAMs as black boxes and does not show it (run record SRAM gap: the
kit's rules where two SRAMs touch).

The hand-off parasitics of these releases, and the timing views written
from them, leave out the vias' resistance: the flow's extraction read each
cut layer at 0.002 ohm, where the technology LEF gives 20 ohm on Via1 to
Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2 (run record Sign-off of the
SRAM gap layouts). Sign-off extracts each level with the vias, but a top's
sign-off reads its partition through the partition's views.

The layouts that the current checkout builds keep back-to-back SRAMs
3.78 um apart and side-by-side SRAMs 3.84 um apart in every level, with
the released outlines, and their parasitics count each via at the
technology LEF's resistance. ``make edge-drc`` runs the kit's decks where
blocks meet. Their sign-off state is in the README, section Sign-off
state; no release number is given to them.

Hand-off package
----------------

``make handoff`` writes the 1.1 package into ``build/handoff``, from the
built layouts and without starting a layout stage: the partition as built
for 1.0 and the top from the ECO's folder ``build/bgr``
(``HANDOFF_TOP=build/top`` gives 1.0's top). For each level it holds the
GDS (the top's with the partitions and SRAMs merged), the routed DEF, the
LEF, Liberty at the slow, typical and fast corners, each written in a
session of its own from that corner's parasitics, the final netlist, SPEF
at each sign-off corner, the constraints of the ``func`` and ``shift``
modes, the scan chains with their flop order, and a listing of every file
with its checksum and the commit it was built from. ``make handoff-check``
holds each view to the layout and to flat timing. The integration notes
(Semnan-SRE integration notes) say what changed in 1.1 and what was
checked of each view and how, and what was not.

Sign-off
--------

Sign-off is the ``signoff`` command installed on this machine, configured
in ``signoff/sre_strip.toml``, ``signoff/sre_top.toml`` (the 1.0 top),
``signoff/sre_top_bgr.toml`` (the top with the 1.1 ECO),
``signoff/sre_strip_140.toml`` and ``signoff/sre_top_140.toml`` (the
grade), and ``signoff/sre_top_140_id.toml`` (the 1.3 ECO), with the locked
limits in ``signoff/*.limits.toml``. Only SIGNOFF PASS counts as signed
off. The project's own checks (``make checks bgr-checks g140-checks``,
``make gate-strip gate-top``, the ``equivalence-*`` proofs, the clock
reports, ``make g140-trace-compare`` and ``make handoff-check``) cover
what the command does not measure.

Building
--------

The tools that the project needs are the sign-off command ``signoff``, the
synthesis, layout, simulation and equivalence tools named in ``tools/``
(its README gives their versions and which step each runs), and the open
tools OpenROAD, KLayout and Verilator that the sign-off command and the
pictures use, with the IHP SG13G2 PDK in ``$PDK_ROOT`` and the flow
scripts' platform in ``$FLOW_HOME``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``.ci/run``
     - the test command: in three lanes, functional sign-off groups and the
       grade's RTL checks; both levels through routing, early sign-off,
       floorplan checks, the flow gate, equivalence, the 1.1 ECO, its bench
       runs and the port traces; and the grade's partition, whose top
       follows in the second lane once the ECO and the partition are built,
       with their floorplan checks and equivalence proofs; ending on a pass
       and fail count
   * - ``make strip``, ``make top``
     - one level from RTL to GDS, pictures and (for the partition) its LEF
       and Liberty views; together they build 1.0
   * - ``make bgr``
     - release 1.1: the patched RTL's synthesis, the ECO stage on the 1.0
       top and the top's final stage in ``build/bgr``, GDS and pictures
   * - ``make bgr-bench``, ``make bgr-bench-old-rtl``
     - the 1.1 bench run on the patched RTL, and on 1.0's RTL, where it
       must fail
   * - ``make checks``, ``make bgr-checks``
     - scan shift simulation, four-state check and flat timing, of 1.0 and
       of the ECO's top
   * - ``make figures``
     - copies the layout pictures into ``doc/figures``
   * - ``make handoff``
     - GDS, DEF, LEF, netlist, Liberty and SPEF at three corners, SDC of
       both modes, scan description and checksum listing of the partition
       and the 1.1 top in ``build/handoff``, from the built layouts
   * - ``make handoff-check``
     - checks of the hand-off views against the layout, flat timing and
       the listing; each ``-bad`` target must fail
   * - ``make feed-points feed-ir``
     - the top's static IR drop with the sparse feeds of the run record Top
       static IR drop with a chip feed
   * - ``make density``
     - the kit's density rules on each level's GDS; fails until the chip's
       fill is in
   * - ``make antenna-strict-top antenna-strict-bgr``
     - the kit's antenna deck, made stricter at run time, on each top's GDS
   * - ``make -k signoff``
     - both levels and the ECO to GDS, the sign-off command on the
       partition, the 1.0 top and the ECO's top, the checks above,
       equivalence and the 1.1 hand-off package, ``signoff-1.2`` and
       ``signoff-1.3``; ``SIGNOFF_FLAGS=--release`` for the release bars
   * - ``make -k signoff-1.0``
     - the same for release 1.0 alone, without the ECO and the hand-off
   * - ``make strip140 top140``
     - both levels of the 140 MHz grade, after ``make strip top bgr``
   * - ``make -k signoff-1.2``
     - the grade's sign-off: the command on both levels, ``g140-checks``,
       both equivalence proofs, the budget run, the port trace comparison,
       both clock reports and the hand-off package, checked against 1.1's
       abstract
   * - ``make g140-checks``
     - scan shift, four-state check, flat timing and floorplan checks of
       the grade
   * - ``make g140-budget-bench``, ``make g140-budget-bench-bad``
     - the grade's budget run at ``LINE_BUDGET`` 4,437, and with a panel
       line too short, where it must fail
   * - ``make g140-trace-compare``, ``make g140-trace-compare-bad``
     - every port of the top in every cycle on 1.1's and the grade's RTL,
       and a planted one-cycle difference that must be found
   * - ``make clock-report-strip140 clock-report-top140``
     - insertion delay, skew and each SRAM clock offset of a routed level
       at both corners (``clock-report-bad`` must fail)
   * - ``make g140-handoff g140-handoff-check``
     - the grade's hand-off package in ``build/handoff140``, its checks,
       and its abstract against 1.1's (``make g140-abstract-same``, and
       ``g140-abstract-same-bad``, which must fail)
   * - ``make g140-placed-classes``
     - the grade's placed top by path class at the slow corner, with the
       ideal clock and with the planned SRAM clock offsets
   * - ``make test-nets-top140``, ``make test-nets-bgr``
     - loads, buffers and depth of ``scan_en`` and ``test_mode`` at a
       routed top (``test-nets-bad`` must fail)
   * - ``make id``, ``make id-checks``, ``make id-benches``,
       ``make equivalence-top140id``
     - release 1.3: the ECO stage on 1.2's routed top, its own checks, its
       bench runs and its equivalence proof
   * - ``make id-handoff id-handoff-check id-abstract-same id-scan-same``
     - the 1.3 hand-off package in ``build/handoff140id`` and its checks
   * - ``make id-start-bad``, ``make equivalence-top140id-bad``,
       ``make id-bench-judges-bad``
     - the ECO stage on a start that is not 1.2's, 1.2's netlist against
       the 1.3 RTL, and each bench judge on the other kind of run: each must
       fail
   * - ``make id-masks``, ``make masks-bad``, ``make masks-same-1v2``
     - the 1.3 top's merged GDS against 1.2's, layer by layer; five planted
       changes in copies of 1.2's GDS, of which only the Metal3 one may
       pass; and 1.2's GDS against itself
   * - ``make id-frozen``, ``make id-paths``
     - CI's run of sign-off's ``frozen`` and ``goals`` on the ECO's top, and
       the slack of the paths into ``access_rdata[0]`` and ``[1]`` at each
       corner
   * - ``make -k signoff-1.3``
     - all of release 1.3's sign-off
   * - ``signoff run signoff/sre_top_bgr.toml``
     - the whole sign-off of one level, after ``make bgr``
       (``sre_top.toml`` after ``make top``)

``build/`` is a link to a folder outside the checkout, so a fresh clone
starts empty and every result rebuilds from committed files.
