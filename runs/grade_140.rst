The 140 MHz grade (release 1.2)
===============================

This record holds what the grade's runs gave, from the trial to the final
layouts. The first cut of the grade was commit 8ce09cc; commit 3884476
set the top's supply strap ends and pins to 1.1's (section Supply pins
below), which changed only supply shapes of the top, and release 1.2 is
commit fba1284. Both release runs are in the run record Release 1.2 from a
clean checkout; the one of fba1284 passed every check. Figures of the final
layouts name the run that made them (build folder rebuilt from committed
files).

Trial: where 140 MHz fails
--------------------------

Both levels were synthesized and placed at 7.14 ns from release 1.1's RTL,
with scan flops, clock gates, OCV and uncertainty in, in the 1.1 outlines.
The path classes were read with ``scripts/path_classes.tcl`` (worst path of
each class, slow corner).

- Partition: no class failed at placement (+0.400 ns); the partition's RTL
  is therefore the 1.1 RTL unchanged.
- Top, at placement: SRAM read only, the image staging reads (-0.342 ns)
  and the bucket heads (-0.130 ns), in line with review fault G1.
- Top, at global route: header store inputs from the active list walk
  (-0.522 ns), staging reads (-0.435 ns), bucket heads (-0.114 ns), one
  register-to-register path in the image fetch (request address to the
  allocate pointer, -0.054 ns) and a header read (-0.007 ns). The corridor
  overflowed by 844 tracks near (388.8, 3614.4) um.
- Utilization at placement: partition 68.3%, top 54.0%, both under the
  ceiling of 75% that the floorplan check applies.

What fixed each class
---------------------

Each RTL change is in ``grade/rtl.patch``, applied to a copy of the 1.1
sources; ``rtl/`` keeps 1.1's content, so that 1.0 and 1.1 rebuild byte
for byte (strip cbf04fcb, top d86e257f and the 1.1 top 979c5b0b, sha256
prefixes of their final DEFs, rebuilt in this session).

=========================================  ==========================================  =====================
class and path                              fix                                          result
=========================================  ==========================================  =====================
walk to header address (-0.52 ns, grt)      active list read registered; the scheduler  path left the top 20
                                            walks on the registered position
header low read to header address           budget compared with and without the image   -0.43 ns gone
(-0.43 ns, final of an earlier run)         drain charge in parallel; the kind selects
loader state to first-beat capture enable   a register copy of ``state == FETCH``, with  -0.42 ns gone
(-0.42 ns, 4 ns of it wire)                 an assertion that it equals the state
staging and bucket-head reads (G1)          read clocks taken early: a buffer beside     see clock offsets
                                            each read clock pin, fed from the tree's
                                            own branch ahead of the pin
header read capture (0.6 ns of wire)        capture flops pulled beside the macro's     header read met
                                            output pins after placement
=========================================  ==========================================  =====================

No register was added on the span, stall or drain buses (review G5). The
locked bench passed 16 of 16 items on the grade's RTL at 7.14 ns
(``signoff run signoff/sre_top_140.toml --only bench``, this session), and
the equivalence checker proved both routed netlists of the grade equal to
its RTL (``make equivalence-strip140 equivalence-top140``, this session,
top netlist of the run below before any ECO).

SRAM clock offsets
------------------

Offsets asked for: staging macros' read clocks 0.75 ns early, bucket heads
0.4 ns early. The early clock step (``flow/common/early_clock.tcl``) built,
in ns early against the registers' mean arrival on the placed tree: staging
even 0.664, staging odd 0.943, bucket head 0 0.470, bucket head 1 0.314.
Each early pin leaves its old leaf buffer without a load; the routed ECO
stage removes those four buffers and routes their feeding nets again.

The clock report of the routed top (``make clock-report-top140``, slow
corner, offsets against the registers that capture the read data) passed
at both corners:

========================================  ===========  ===========  ==============
SRAM read clock                            arrival ns   offset ns    setup out ns
========================================  ===========  ===========  ==============
staging even ``A_CLK``                     1.489        -1.021       +0.566
staging odd ``A_CLK``                      1.189        -1.164       +0.578
bucket head 0                              1.676        -0.552       +0.439
bucket head 1                              1.831        -0.640       +0.561
header stores (four)                       2.09-2.44    -0.075 to    +0.589 to
                                                        +0.052       +0.907
link stores (two)                          2.07-2.09    -0.060 to    +1.207 to
                                                        -0.029       +1.233
========================================  ===========  ===========  ==============

The staging macros' write clocks (``B_CLK``) stay on the tree. Register
clock pins: 4,998, insertion delay 2.076 to 2.560 ns (mean 2.196), skew
0.484 ns (0.420 over the middle 98%); at the fast corner 0.849 to 0.999 ns
and 0.149 ns. The partition's report (``make clock-report-strip140``)
passed at both corners: insertion 0.427 to 0.528 ns, skew 0.101 ns, every
SRAM port within 0.07 ns of its registers.

Slack at each stage against 1.1 (flow, slow corner, setup WNS in ns)
--------------------------------------------------------------------

=========  ===========  ============  ========  ===========
stage      strip 1.1    strip grade   top 1.1   top grade
=========  ===========  ============  ========  ===========
place      +0.50        +0.400        +0.395    -0.465
cts        (n/a)        +0.347        +0.446    +0.399
grt        +0.23        +0.333        -0.306    +0.054
final      +0.34        +0.369        +0.455    +0.383
sign-off   +0.154       +0.249        +0.178    +0.263
=========  ===========  ============  ========  ===========

The top's placed slack misses the aim of 5% of the period (0.357 ns). Its
worst paths at placement are the staging reads (-0.465 ns, from
``u_image_fetch.u_staging_odd.u_macro`` to ``rd_data[4]``), which the early
read clocks built with the tree exist to mend, and which are met from the
tree on (+0.399 ns). Placement times them with an ideal clock, so the
flow's placed figure cannot show the early clocks. Timed with the planned
offsets as latencies on those read clock pins (0.75 ns early on the
staging macros, 0.4 ns on the bucket heads; ``make g140-placed-classes``
on the placed top of this record), the placed top's worst path at the slow
corner is +0.285 ns (a staging read), the bucket heads +0.376 ns, and
every other path has more than +0.5 ns, so the placed top is within the
aim once the plan's clock is in. The same report without the offsets
gives the flow's -0.465 ns. With an ideal clock alone the aim is missed,
and that figure stays in the table.

Hold at sign-off (fast corner): partition +0.081, top +0.047 ns. Utilization
at final: partition 70.98%, top 55.1%. Spare cells are placed at both
levels before the clock tree (about 1% of the cells, by
``flow/common/spares.tcl``).

Sign-off
--------

- ``signoff run signoff/sre_strip_140.toml --record -j 8``: SIGNOFF PASS
  sre_strip_140, 29 passed; setup +0.249 ns (at least 0.1 is asked, review
  G7), hold +0.081 ns, 33.1 mW, IR drop 0.20%, 24,139 cells after
  synthesis, mutants 93% and 100% in control, coverage 100% of lines and
  99.2% of branches.
- ``signoff run signoff/sre_top_140.toml --record -j 8``, the whole run
  with the kit's extra DRC rules (DRC 1,365 s), on the top of commit
  8ce09cc: SIGNOFF PASS sre_top_140,
  31 passed, ``frozen``, ``levels`` and ``goals`` among them; setup +0.263
  ns, hold +0.047 ns, 174.5 mW for the block on the workload, IR drop
  0.14%, 30,860 cells after synthesis.
- ``signoff run signoff/sre_top_140.toml --record -j 12`` again, the whole
  run with the kit's extra DRC rules, on the top of commit 3884476 (final
  DEF c9d659eb, supply pins as 1.1's): SIGNOFF PASS sre_top_140, 31
  passed, ``frozen``, ``levels`` and ``goals`` among them, in 1,193 s (DRC
  1,177 s); every recorded figure the same as before (setup +0.263 ns,
  hold +0.047 ns, 174.5 mW, 2.78 m of wire), IR drop 0.127% on ``VDD``
  (fed over its 201 TopMetal2 pin shapes) and 0.144% on ``VSS``. A run of every check but DRC before
  it failed ``lvs`` and ``levels`` only because the rebuilt build folder
  held no sign-off of the partition yet, and counted the partitions'
  power as nothing (42.2 mW). The figures are in ``runs/signoff.csv``.
- The release run of fba1284, with the release bars at all five levels
  and every own check, passed in 3,594 s (run record Release 1.2 from a
  clean checkout).

Own checks of the grade, on the final layouts (run again on the top of
commit 3884476, with the same figures):

- ``make g140-checks``: scan shift through all 6 partition chains and 33
  top chains; the four-state check at both levels; the floorplan checks;
  flat timing in both modes at both corners:

  ==========  ==========  ==========  ===========  ===========
  mode        setup slow  hold slow   setup fast   hold fast
  ==========  ==========  ==========  ===========  ===========
  func        +0.173      +0.190      +2.226       +0.048
  shift       +1.375      +0.190      +4.801       +0.048
  ==========  ==========  ==========  ===========  ===========

  A beat reaches P3's input register 4 cycles after issue (every hop at
  least +4.721 ns setup and +0.865 ns hold at the slow corner), and the
  issue register is held 5 cycles after P3 raises its stall (every hop
  between partitions at least +4.425 ns, and +2.274 ns from the top's stall
  register to the issue register; this record first gave +4.468 ns for
  the whole chain, which left out those two hops).
- ``make equivalence-strip140 equivalence-top140``: both routed netlists
  proved equal to the grade's RTL.
- ``make g140-trace-compare``: every port of ``sre_top`` the same in every
  cycle on release 1.1's RTL and on the grade's, in the budget run's good
  and bad runs (``tests/trace/README.rst``).
- Budget run of the grade (``runs/budget_140.rst``): passes, and fails on
  the bad input as it must.
- The strict antenna check failing on a planted fault:
  ``runs/antenna_planted.rst``.

Supply pins
-----------

The grade's top is a drop-in for 1.1's, so its supply straps and supply
pin shapes must be 1.1's. On the top of commit 8ce09cc they were not: two
of the 136 TopMetal2 strap segments ended elsewhere (the ``VDD`` strap at
y = 6 um ran from x = 50.3 um instead of 0, and the one at y = 750 um from
0 to 1,640.1 um instead of 125.9 to 1,715.7 um), the abstract's edge
shapes followed them, and one Metal5 edge shape of ``VDD`` stood at
y = 742.18 um instead of 14.32 um, so ``make g140-abstract-same`` failed on
``VDD``.

Cause. The grid script, the floorplan, the macros' places and the
partition's supply pins are the same as 1.1's, but the grid generator ends
a strap at its last via and adds short straps where blocks cut a rail's
straps off, and both follow the obstructions in the partition's abstract,
which the grade's partition, laid out afresh, has elsewhere. A trial grid
stage of the grade's floorplan with 1.0's partition abstract in place of
the grade's gave 1.1's TopMetal2 strap ends and the Metal5 strap at
y = 15.12 um, which confirms it (scratch run, not kept).

Fix (commit 3884476). ``flow/top/supply_pins.tcl`` runs in the top's grid
stage when the grade's settings name a reference, release 1.1's routed top.
It set the two TopMetal2 straps to the reference's ends and removed the two
vias that no strap end covered then, ended the Metal5 strap at y = 742.98 um
at its last via (8.7 um from the west edge), added a 52.5 um Metal5 stub
at y = 15.12 um from the west edge with a via down to the ``VDD`` Metal4
strap at x = 51.6 um, where 1.1 has a Metal5 pin shape, and drew both supply
pins with the reference's shapes in the reference's order, each checked to
lie on a wire of its net (the script stops on anything else). The grid
stayed connected (``check_power_grid`` on both nets), the grid stage's
supply pins in the DEF equal the 1.1 top's line for line, and no signal
pin moved. The rest of the run took the same paths: flow slack at final
+0.383 ns (slow) and +0.067 ns (fast hold), router and antenna checks
clean, and sign-off's figures equal to the run before (section Sign-off).

Check. ``make g140-abstract-same`` passes: outline, the 350 signal pins
and the 2,721 supply pin shapes of ``VDD`` and ``VSS`` equal 1.1's, in the
same order. ``make g140-abstract-same-bad`` plants a moved signal pin and
the old strap end (x = 50.3 um) in copies of the abstract; the comparison
fails on each, as it must.

The partition's SV-276 warning
------------------------------

Synthesis warns in every log that ``kept_pairs`` in the partition's drain
can be read past its end at LANES = 4 (SV-276, ``sre_drain.sv`` line 119).
The grade leaves the partition's RTL unchanged, and the read is harmless.
At LANES = 4 the drain has two pairs a group, so ``answer_pair`` is one
bit wide and ``kept_pairs`` has one entry. The read
``kept_pairs[answer_pair - 1'b1]`` stands in the branch taken only when
``answer_pair`` is not 0, that is when it is 1, and its index is then 0.
The index that passes the end (1, from 0 - 1 in one bit) belongs to the
value 0, which takes the other branch. The two values are all that the
signal can hold, so no cycle reads past the end. The warning comes from
the tool judging the index expression without the branch condition.

What failed on the way
----------------------

- Spare flops were left with their clock pin open, and the spares' tie net
  clashed with a kit net name; both fixed in ``flow/common/spares.tcl``.
- A first early clock method detached the SRAM clock pins and hung them
  on new buffers; the offsets came out far from those asked. The method in
  use walks up the pin's own branch of the tree.
- The early clock step named each buffer as its output net
  (``early_clock_0``), which a Verilog netlist cannot hold, so the first
  sign-off of the top could not read the netlist (gatesim, equiv, rtl,
  structure, crossings, frozen, power, ir and parasitics failed). The
  buffers are now ``early_clock_buffer_N``.
- The same sign-off found 16 pins over the slew limit (worst 2.325 ns on a
  scan output's path). Their nets had been routed straight at the route
  stage (``net7856``, 520 um), and the routing ECO that clears Metal1
  beside the blocks rerouted 318 nets after the routed repair; at the
  north-west corner some then went east round the header stores (1.8 mm
  of wire for 0.28 mm). An ECO that sized up the buffers on those nets
  made it worse (2.63 ns on ``rebuffer14829``) and was not kept. The cure
  was at the cause: for the grade the Metal1 bands go in before global
  routing, so the routed repair sees the routes that stay. The final
  report then showed no slew or load miss outside the SRAM outputs.
- The four leaf buffers that the early clock step leaves idle were first
  removed at the clock tree stage. That sent the rest of the run another
  way: repair at global route strung buffers on the reset recovery paths
  and final slack fell from +0.383 to -0.652 ns. They are removed in the
  routed ECO stage instead, which leaves the run before it unchanged.
- The first flat timing of the grade failed slow func by 0.040 ns on a
  reset recovery path (``u_core_reset.released`` to
  ``u_axi_rd.fill[1][1]``); on the final layouts it passes by +0.173 ns.
  The reset distribution remains the grade's most fragile class (below).
- The top's supply straps of 8ce09cc ended elsewhere than 1.1's (section
  Supply pins). A first attempt set the two TopMetal2 straps to 1.1's ends
  after the grid generator but left the pins' shapes that the generator
  had drawn from its own straps: the router then reported three ``VDD``
  pin shapes as not drawn, and the Metal5 edge shape was left as it was.
  It was not kept; the fix draws the pins and the Metal5 ends as well.
- The hand-off's scale check could not read the partition's ``clk`` port
  net (under 1 fF of wire); the grade's hand-off reads the tree's root net.
  The scan description check failed the spare scan flops and lost the
  scan enable after 32 stages; both are fixed in
  ``flow/common/scan_report.tcl``.

Open
----

- The grade's reset and scan enable distributions are strings of repair
  buffers rather than trees. In the run that failed (above),
  ``u_core_reset.released`` reached the image fetcher's registers through
  about twenty buffers. On the final top ``scan_en`` reaches its 5,110
  loads through 918 buffers and inverters, 14 deep at the median and up
  to 34, where a tree of fanout 8 would need five levels
  (``make test-nets-top140``; 1.1's top has 914, up to 27 deep,
  ``make test-nets-bgr``). Each repair round of the flow buffers the net
  again on top of the last. On the final layouts the reset recovery paths
  keep +1.06 ns in flat timing at the slow corner, and the shift mode
  meets timing, but a small change upstream once moved the reset paths
  from met to -0.652 ns. Trees built for their fanout would make them
  robust; not done, since the flow of 1.0 and 1.1 builds the same nets
  and must rebuild byte for byte.

