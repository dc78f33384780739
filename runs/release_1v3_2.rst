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

A check run started with ``LAYOUT_THREADS=2`` on the make command line
changed the stage stamps, which hold the layout command, and so reran the
stages of the grade's partition and of the 1.0 levels in the working
``build/`` while the sign-off ran; it was stopped. The partition's DEF came
out the same (7e6344d9) and its GDS, which the sign-off runs read, was not
rewritten. The working ``build/`` must be rebuilt at the pinned thread
count before its own checks are run.

Not run
-------

In this session the own checks of the new top (flat timing with both bus
bounds, scan shift, four-state, floorplan, equivalence, the reset fall
check and its bad case, clock report, hand-off package and abstract) were
not run, nor CI from a fresh clone, nor a release run. The gate-level bench
runs of the sign-off command (``gatesim``) passed in the first ``--record``
run.
