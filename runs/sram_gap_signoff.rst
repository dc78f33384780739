Sign-off of the SRAM gap layouts
================================

With the SRAM gap (run record SRAM gap: the kit's rules where two SRAMs
touch), three levels passed the sign-off command and six failed: one pin
over the slew limit on the 1.0, 1.3.2 and 1.4 tops, the 1.1 ECO's new flop
on the wrong reset, the 1.3 ECO on setup and slew, and the 1.4 partition on
its cell area goal. This record gives the causes found, the fixes, and the
layouts and sign-off runs that followed.

Cut resistances
---------------

The failing slews all lay on long, jogged nets in the logic channel
between the header pairs at the west edge, where the flow read about half
of sign-off's resistance. The platform's RC script sets each cut layer's
resistance for the estimates with ``set_layer_rc -via``, in kilohm, and
that command also writes the figure into the database's cut layer, where
extraction reads it in ohm:

.. list-table::
   :header-rows: 1

   * - cut layer
     - technology LEF
     - database after the platform's script
     - sign-off's extraction
   * - Via1 to Via4
     - 20 ohm
     - 0.002 ohm
     - 20 ohm
   * - TopVia1
     - 4 ohm
     - 0.0004 ohm
     - 4 ohm
   * - TopVia2
     - 2.2 ohm
     - 0.00022 ohm
     - 2.2 ohm

So the flow's extraction, and with it the routed repair, left the vias
out. ``flow/common/rc.tcl`` now sources the platform's script and sets
every cut layer back to the LEF's figure (commit 5ca8e85). The estimates
keep the platform's via figures, but not wholly: the placement stage came
out the same, while the clock tree stage's repair read the 1.0 partition
at +0.286 ns where it had read +0.381 ns, so some estimates take the
database's figure too.

The flow's reading then came closer to sign-off's on slew, but the routed
repair of each level still aims at slack under the flow's nominal wire
capacitance, and sign-off reads the slow corner at 1.12 times it (and the
fast corner at 0.88 times). Each level below needed more margin for that.

The 1.0 partition
-----------------

With the cut resistances alone, sign-off failed the partition on setup by
0.129 ns, on a 7.5 ns path of the span decoder
(``u_span_fifo.read_pointer[1]`` to ``u_span_decode.clip_first_mask[1]``),
which the flow read at +0.203 ns. The routed repair kept 0.15 ns in hand,
against the grade's 0.3 ns. The base partition now keeps 0.3 ns too
(commit 8205a06); the flow then read +0.309 ns and sign-off +0.090 ns.

The 1.0 top
-----------

Laid out again four times:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - flow setup (ns)
     - sign-off (``--only slack,electrical``)
   * - 8205a06
     - cut resistances
     - +0.405
     - electrical passes; recovery -0.040 ns from ``u_core_reset.released``
       to ``u_scheduler.walk_pipe[1]/RESET_B`` through 45 repair buffers
       (flow +0.121 ns)
   * - d91f6ec
     - planned reset and scan enable trees, as the grade has them
     - +0.341
     - setup -0.00004 ns (the scheduler to a header store's address),
       slew 1.007 ns at ``tree_scan_en_3_5/A``
   * - ed57790
     - routed repair with an area price of 10, scan enable's inner levels
       on ``sg13g2_buf_8``
     - +0.420
     - slack passes (+0.308, hold +0.044 ns); slew 1.011 ns at
       ``load_slew18014/A`` (flow 0.909 ns)
   * - 2ddaa98
     - the routed stage holds slews to 0.89 ns
     - +0.325
     - slack and electrical pass: +0.179, hold +0.024 ns

The routed repair only takes up recovery paths that it is asked to, and
the core reset, left to timing repair, became a string of buffers from the
synchronizer at the north edge; every top now plans the trees of both
resets and of scan enable (``planned_trees`` in ``flow/top/settings.tcl``,
and 1.3.2 too, below). The repair stopped short of its 0.4 ns aim because
it weighed 1% of the period at 2.7% of cell area (``RSZ-9933``); the top's
core is three quarters free, and its routed repair now pays up to ten
times more (``routed_area_per_period``). The routed repair takes up a
slew only once it breaks the limit that it is given, so a net that the
flow read at 0.909 ns, 0.81 of the limit, came out at 1.011 ns; the routed
stage now gives it 1.0 ns over 1.12.

The 1.1 ECO
-----------

``chain_neighbour`` (``eco/procs.tcl``) now asks for the reference flop's
reset source as well as its clock, found through the reset tree's buffers,
so a flop without reset (its ``RESET_B`` on a tie cell) is never taken. On
the 1.0 top with planned trees the ECO then stopped with ``ODB-0373``,
since the database refuses a new pin on a held net; the ECO lifts the hold
while it connects and puts it back. ``make equivalence-bgr`` passes.

The grade
---------

The grade's top met sign-off by +0.0007 ns at commit 2ddaa98, on the
scheduler's walk into the active list, with the routed repair stopped at
+0.213 ns for the price of area (1% of 7.14 ns weighed at 7.3% of area).
With a price of 30 the repair read 1% of the period at 22% of area and
stopped at +0.208 ns; sign-off read +0.019 ns. At 7.14 ns the scheduler's
paths and the link stores' reads into the header stores' addresses are at
the reach of repair.

Release 1.3.2 had left its reset and scan enable nets to timing repair,
since with the grade's planned trees an earlier layout with the gap had
missed by 0.933 ns. With the cut resistances, its core reset's recovery
missed by 0.972 ns in the flow through a string of repair buffers, the
routed repair gave up ("setup is too far from its target for new wires to
pay"), and sign-off read the link stores' reads into a header store's
address 1.109 ns short, on 301 endpoints. With the planned trees of every
top (commit c50e595) the flow read +0.333 ns and sign-off +0.251 ns, hold
+0.039 ns.

The 1.3 ECO
-----------

The 1.3 ECO's spares lie 300 to 500 um from the decode and from the D
nets, and on the new 1.2 top sign-off read 1.40 ns of slew on ``no_index``
(a spare ``nor2_1`` driving two loads 370 um away) and 1.11 ns on bit 0's
D net into its multiplexer. ``no_index`` now drives only its spare buffer,
which also serves the select, and a spare buffer carries bit 0's D net to
the multiplexer, which stands beside its flop: 16 spare cells.

The 1.4 top
-----------

Timing repair at placement rebuffered ``rst_n`` and took its port buffer
out, so the port met logic directly, and sign-off failed ``electrical``
(``port_buffers``); slack passed (+0.182 ns, hold +0.060 ns). The routing
ECO now puts a buffer beside each input port that the level lists in
``eco_port_buffers`` where its net meets other cells than one buffer, with
every other cell locked, and routes both nets again. The 1.4 top lists
``rst_n``. The other tops list none, and their DEFs came out the same.

The 1.4 partition
-----------------

Laid out again with the cut resistances, its cell area came out at
530,700 um2, under the goal of 531,420 um2 (release 1.3's cell area). It
was not changed otherwise.

GDS
---

The GDS merge wrote the time of day into the stream's header, so a level
whose DEF came out the same still got a new GDS. Sign-off of the 1.0 top
then failed ``lvs`` with "nothing shows that this macro is clean", since the
partition's GDS was no longer the one signed off. The merge now writes no
time stamp, and two merges of one DEF give the same file.

Layouts and sign-off
--------------------

Every level as the flow lays it out at commit 58ad402 (the DEFs of the
levels that earlier commits built came out the same there), each run
through ``signoff run ... --record`` on its own (figures in
``runs/signoff.csv``; flow figures from each level's ``timing.csv``, rows
``sram_gap_signoff`` in ``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - level
     - DEF sha256
     - flow setup, hold (ns)
     - sign-off
   * - 1.0 partition ``strip``
     - f5c6c67b
     - +0.309, +0.081
     - SIGNOFF PASS, 29 checks: setup +0.090, hold +0.075 ns, 530,462 um2, 30.0 mW
   * - 1.0 top ``top``
     - 23c89ee4
     - +0.325, +0.061
     - SIGNOFF PASS, 30 checks: setup +0.179, hold +0.024 ns, 642,216 um2, 157.1 mW
   * - 1.1 ECO ``bgr``
     - 7e673f00
     - +0.326, +0.067
     - SIGNOFF PASS, 31 checks: setup +0.179, hold +0.029 ns, 643,539 um2, 157.1 mW
   * - grade partition ``strip140``
     - e8172fc7
     - +0.329, +0.051
     - SIGNOFF PASS, 29 checks: setup +0.184, hold +0.030 ns, 533,524 um2
   * - 1.2 top ``top140``
     - 285b382a
     - +0.208, +0.076
     - SIGNOFF PASS, 31 checks: setup +0.019, hold +0.059 ns, 649,348 um2, 177.7 mW
   * - 1.3 ECO ``top140id``
     - 92b423fa
     - +0.094, +0.076
     - SIGNOFF FAIL on ``slack`` alone: setup -0.016 ns at the slow corner,
       ``u_image_fetch.req_addr[3]`` to ``u_image_fetch.allocate_pointer[9]``,
       one endpoint, a path that the change does not touch; hold +0.059 ns;
       the other 30 checks pass, ``frozen`` and ``drc`` among them
   * - 1.3.2 top ``top140repair``
     - 64d13029
     - +0.333, +0.064
     - SIGNOFF PASS, 31 checks: setup +0.251, hold +0.039 ns, 659,253 um2, 179.2 mW
   * - 1.4 partition ``strip140lp``
     - 6c5945f6
     - +0.315, +0.066
     - SIGNOFF PASS, 30 checks: setup +0.228, hold +0.034 ns, 530,699 um2 (goal 531,420), 27.7 mW
   * - 1.4 top ``top140lp``
     - 66025dbe
     - +0.300, +0.086
     - SIGNOFF FAIL on ``antenna`` alone: ``net17406`` into a header store's
       ``A_ADDR[1]`` at a ratio of 279.57 on Metal5 (at most 200), which the
       flow's repair reported and could not mend ("diodes and repeaters need
       rows near the wire"); setup +0.182, hold +0.060 ns, 621,131 um2,
       117.5 mW; the other 30 checks pass

The 1.4 top's flow reports one router spacing violation on Metal4 at a
partition's edge (``reports/final_drc.rpt``), which sign-off's ``routing``
and ``drc`` checks pass.

Own checks
----------

The own checks of ``make signoff`` ran as one ``make -k -j2`` beside the
sign-off runs, not ``make -k signoff`` as a whole. The hand-off checks of
1.1 and the 1.3 bench judges failed at first because, under ``-j2``, they
started before the files that they read were written; the make rules now
order them (commits f6a7b81 and 27894d1), and they passed when run again. The grade's
hand-off packages first stopped on GDS older than their DEFs, after a
check that the grade's tops come out the same on the new 1.1 DEF; with the
GDS merged again (the same files, since the merge writes no time stamp)
they passed. The other results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state check, floorplan checks, equivalence of the
       nine routed levels and its bad case, clock reports, benches and
       their bad cases, masks, spares, trees, hand-off packages and
       abstract comparisons
     - pass
   * - flat timing, slow corner, functional mode
     - 1.0 +0.022 ns, 1.1 +0.022 ns, 1.3.2 +0.096 ns, 1.4 +0.114 ns;
       **1.2 -0.061 ns, 1.3 -0.098 ns**, on the scheduler's paths into the
       active list (``u_scheduler.list_insert_index[5]`` to
       ``u_scheduler.u_active_list.index[97][6]``), which sign-off of the
       1.2 top alone read at +0.019 ns
   * - 1.4 against 1.3: port traces on the RTL and on the routed netlist
     - **12 of 14 bench runs and the routed budget run differ**, each first
       on the ring's read-back; 1.4's sources carry the repairs of 1.3.1
       and 1.3.2, which change what the ring reads back, and the reference
       is still 1.3's RTL (not checked further)
   * - 1.4's clock at the top's port registers, hand-off views
     - **0.336 ns later than 1.3's at the slow corner** (at most 0.1 ns),
       0.087 ns at the fast one

The misses stand in ``signoff/pending``.

The DRC where blocks meet (``make edge-drc``, with two processes of two
jobs each) passed on all nine levels: two groups in each partition and
four in each top, every one 3.78 um apart, with no marker beyond the 1P
SRAMs' own ``metal1_pin_Offgrid`` (at each top 1,024 in the group of
buckets and links and 2,048 in each pair of header stores).

CI
--

``.ci/run`` from a fresh clone with an empty HOME passed 44 of 44 steps on
commit 80bca6e (4,040 s) and on commit 58ad402 (3,801 s), each beside
sign-off runs that took most of the machine. On commit 7bbdec6, whose
changes after 58ad402 are documents and the make ordering of the hand-off
checks and the 1.3 bench judges, 42 steps passed and the run was stopped
at the end of the session during its two steps of the DRC where blocks
meet. On commit 2bfbaa8, which changes documents alone after 58ad402, it
passed 44 of 44 steps in 1,837 s with the machine otherwise idle. The
clone's routed DEFs were those of the table above: 1.0 partition
f5c6c67b, 1.0 top 23c89ee4, 1.1 ECO 7e673f00, grade partition e8172fc7,
1.3.2 top 64d13029, 1.4 partition 6c5945f6. Its reset fall check on that
1.3.2 top passed: of the 150 registers on ``ring_clk``, ``rst_n`` clears
2, and its fall reaches 2 first synchronizer stages and no other; the bad
case failed on the 1.0 top with 70 flops.

Not run
-------

``make -k signoff`` as a whole, release runs from a fresh clone, and the
strict antenna deck on the new tops' GDS.
