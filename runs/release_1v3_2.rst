Release 1.3.2: BUSY answers after a short core reset
=====================================================

Release 1.3.2 is release 1.3.1 (the 140 MHz grade with the repairs of the
base RTL, ``ID`` = 0x53524502) with one more fault of the base RTL mended,
laid out again from the RTL on the grade's partition. The fault came from
1.3.1's own repair of the ring node, and it was found by running 1.3.1
against the specification.

The fault and its cause
-----------------------

In 1.3.1 the ring node's copy of the core reset (``core_running``) passes
two ring flops (``u_core_sync``), so the node sees a core reset two or three
ring edges after ``rst_n`` falls. Until then it still takes requests and
raises ``access_req``. When the reset is shorter than that, the core has
left reset by then, its guard (no access until the request has been seen
low) is met, and it performs the request. One or two ring edges later the
node sees the reset, drops the request and answers BUSY. The register then
holds a value that the host was told had not been written.

The mend (commit 33213b3): the node passes ``core_running`` to the core,
which synchronizes it (``u_regs.u_node_sync``) and, after its own reset,
performs no access until it has seen the copy low, then the request low,
then the copy high again. The node's logic and its answers are unchanged,
so no ring flop changes and the reset fall check's structure stands. The
mend is in ``rtl/``; ``eco/base_1v0.patch`` was written again and the base
copy for releases 1.0 to 1.3 is unchanged (same tree hash). Release 1.4's
copy takes the mend under its own patches, which apply unchanged, and its
sources pass the new test (``core_reset``, seed 9, 16 of 16 writes
answered BUSY, BENCH PASS).

Tests before and after
----------------------

The bench keeps its twelve runs. ``core_reset`` gains sixteen short core
resets with the engine idle: 0.3 ns, 10.6 ns, 1.5 and 3 cycles, each
starting at 0.2, 0.42, 0.65 and 0.9 of a ring cycle, each followed at once
by a write of ``BACKGROUND`` or ``LINE_BUDGET``. A write answered BUSY must
leave the register at its reset value, one answered OK must be performed,
and at least one must be answered BUSY.

=====================================  ====================================  ===============
``core_reset``, seed 9, 7.14 ns        1.3.1 RTL                             1.3.2 RTL
=====================================  ====================================  ===============
writes racing a short core reset       12 errors: "answered BUSY, yet the    BENCH PASS,
                                       register reads 00416a55", ...         16 of 16 BUSY
=====================================  ====================================  ===============

``make repair-bench-1v3-1-rtl`` repeats the left column: it applies
``repair/rtl_1v3_1.patch`` (written by ``make repair-1v3-1-patch`` from
commit 103665f) to the repaired sources and passes only when the run fails
on a BUSY write that was performed. The check that some write was answered
BUSY was seen to fail on a bad bench that sends each write ten ring cycles
after the release ("no write raced a short core reset: none was answered
BUSY", BENCH FAIL). ``make functional-top140repair``: bench 16 of 16,
coverage 3 of 3, mutants 2 of 2.

Layout
------

``make top140repair`` laid the top out again with the grade's settings
and partition and 1.1's pins: synthesis 31,768 cells (1.3.1: 30,967), final
slack at the flow's corners +0.259 ns setup and +0.067 ns hold, no routing
violations, DEF sha256 14c229f6. A second run, after a change of comments
in the flow's settings, gave the same DEF.

Sign-off
--------

The grade's partition was signed off again with ``--record``: SIGNOFF PASS,
29 checks, setup +0.249 ns and hold +0.081 ns, as before. The top's first
``--record`` run failed ``crossings`` on one unlisted crossing, the node's
copy of the reset into ``u_regs.u_node_sync``, and passed the other 30
checks (setup +0.126 ns, hold +0.043 ns, 31,754 cells, 657,542 um2,
176.08 mW). The crossing is now listed as a synchroniser, and
``--only crossings`` passes 8 of 8. The top's second ``--record`` run, at
commit 5feee4d, passed:

.. code-block:: text

   figures: synth_cells=31754 cell_area_um2=6.5754e+05 power_mw=176.08 setup_slack_ns=0.12552 hold_slack_ns=0.042597
   SIGNOFF PASS sre_top_140_repair: 31 passed; not applicable: rebuilt, faults, record

==========================  ===============  ===============
top at sign-off             1.3.2            1.3.1
==========================  ===============  ===============
setup, slow                 +0.126 ns        +0.108 ns
hold, fast                  +0.043 ns        +0.033 ns
power, workload             176.1 mW         176.1 mW
cell area                   657,542 um2      648,483 um2
cells after synthesis       31,754           30,967
==========================  ===============  ===============

Release run
-----------

``make -k signoff-1.3.2 SIGNOFF_FLAGS=--release`` in a fresh clone of
593f61e, with ``build/`` linked to an empty folder and an empty HOME,
rebuilt the 1.0 partition and top, the grade's partition, the 1.3.2 top and
the 1.2 top, and ran for 38 minutes with exit status 0. Its routed DEFs
were those of the working checkout's runs: 1.3.2 top 14c229f6, grade
partition 7e6344d9, 1.2 top c9d659eb, 1.0 top d86e257f, 1.0 partition
cbf04fcb. Excerpts of its log:

.. code-block:: text

   SIGNOFF PASS sre_strip_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=31754 cell_area_um2=6.5754e+05 power_mw=176.08 setup_slack_ns=0.12552 hold_slack_ns=0.042597
   SIGNOFF PASS sre_top_140_repair: 31 passed; not applicable: lock, rebuilt, faults
   PASS scan shift: 33 chains of sre_top
   PASS four-state check: sre_top
   PASS flat timing: slow func, fast func, slow shift, fast shift
   check_floorplan: top final, 0 failed
   RESET FALL CHECK: PASS                  (1.3.2 top)
   RESET FALL CHECK: FAIL (70 flops)       (1.0 top, in the target that must fail)
   PASS equivalence sre_top
   PASS repair-bench-old-rtl: the bench fails on release 1.3's RTL in each run that holds a new check
   core_reset: fails on 1.3.1's RTL: 12 writes answered BUSY and performed, first: [224228.0 ns]
     ERROR: BACKGROUND write after a core reset of 0.30 ns at 0.20 of a ring cycle: answered BUSY,
     yet the register reads 00416a55
   PASS repair-bench-1v3-1-rtl: the bench fails on release 1.3.1's RTL
   PASS clock report: top140repair slow, fast
   PASS abstract, merged GDS, timing model (slow, typ, fast), constraints, listing   (hand-off checks)
   PASS abstract comparison: outline 1729.92 x 4010.58 um, 350 signal pins with the same layers,
     shapes and order, and the supply pins VDD and VSS with the same 2721 shapes

``lock`` is not applicable in a clone outside the project's folder.

Own checks
----------

Figures from the release run's own checks, with 1.3.1's from its run
record:

==================================  ===================  ===================
check                               1.3.2                1.3.1
==================================  ===================  ===================
flat setup, slow, functional        +0.093 ns            +0.050 ns
flat hold, fast, functional         +0.023 ns            +0.040 ns
flat setup, slow, shift             +0.873 ns            +1.352 ns
span bus, worst hop setup           +4.726 ns            +4.77 ns
stall, worst hop setup              +4.130 ns            +2.73 ns
top shift setup at sign-off         +0.732 ns            +1.364 ns
clock at the registers, slow        2.158 ns mean        2.108 ns
clock at the registers, fast        0.954 ns mean        0.908 ns
skew at the registers, slow, fast   0.191, 0.095 ns      not in its record
top utilization at placement        54.3%                53.6%
scan chains                         33 top, 6 partition  the same
==================================  ===================  ===================

The worst flat setup path is the core reset's recovery, from
``u_core_reset.released`` to ``u_disp_out.disp_sof``, as in 1.3.1. The
worst top shift path at sign-off runs from ``rst_n`` to a partition's reset
pin, which test mode passes straight through. Flat hold at the fast corner
is +0.023 ns after the 50 ps uncertainty, 17 ps less than 1.3.1's, on the
input path from ``axi_rdata[20]`` to ``u_axi_rd.entry[1][20]`` under the
constraints' minimum input delay of 0 ns on the AXI port. At sign-off the fast
corner's worst hold path is ``u_scheduler.bucket_head[5]`` into
``u_link``'s SRAM data input (+0.043 ns). The
reset fall check found 150 ring registers, two synchronizer first stages
(``u_ring_node.u_ack_sync.meta``, ``u_ring_node.u_core_sync.meta``) and
the reset flop itself as the only flops that ``rst_n`` reaches on
``ring_clk``.

CI
--

``.ci/run`` from a fresh clone of 3045484 (the documents of the release
run, with 593f61e's sources and rules), with an empty HOME, passed 41 of 41
steps in 1,745 s, the flow gate on every level that it routes (1.0
partition and top, 1.1 ECO, grade partition, 1.3.2 top, 1.4 partition)
among them. Its 1.3.2 top had DEF 14c229f6 and its grade partition
7e6344d9, as the working checkout. An earlier start of the same run, under
``env -i`` with only PATH and HOME, failed 38 of 41 steps at once on the
unset ``FLOW_HOME`` and ``PDK_ROOT``, which the README names as the
machine's settings; it judged nothing of the design.

Working build
-------------

A check run started with ``LAYOUT_THREADS=2`` on the make command line
changed the stage stamps, which hold the layout command, and so reran the
stages of the grade's partition and of the 1.0 levels in the working
``build/`` while the sign-off ran; it was stopped. The partition's DEF came
out the same (7e6344d9) and its GDS, which the sign-off runs read, was not
rewritten. The own checks were therefore run in the release run's fresh
clone, at the pinned thread count.
Afterwards ``make strip top bgr strip140 top140repair`` rebuilt the
working ``build/`` at the pinned thread count, with the same DEFs: 1.0
partition cbf04fcb, 1.0 top d86e257f, 1.1 ECO 979c5b0b, grade partition
7e6344d9, 1.3.2 top 14c229f6.
