Release 1.3.1: repairs of the base RTL
======================================

Release 1.3.1 is release 1.3 (the 140 MHz grade, ``ID`` = 0x53524502) with
three faults of the base RTL mended, laid out again from the RTL with the
grade's partition. Every release carried the faults, and they were found by
running the design against the specification.

The faults and their causes
---------------------------

``STATUS[0]`` fell before the last lines were issued. The scheduler gave
``st_running = (state != IDLE) || load_busy``, and it goes idle as soon as it
has queued the last ``LINE_END``, while the span generator, the issue register
and the line descriptor queue still hold up to four lines and the image
fetcher still reads their rows. With ``CTRL`` cleared on frame 1, line 3 of
20-line frames, a read while line 35 was shown returned 0, and with two
full-width images on every line 825 image beats arrived after a read of 0. A
host that frees image memory or resets the engine on ``STATUS[0]`` = 0 loses
the last lines. ``line_valid`` (a line queued and its ``LINE_END`` not yet
issued) is now ORed in.

A core reset shorter than about two cycles fired ``drain_reaches_foot`` (and
``span_reaches_foot``) in ``sre_top.sv`` and stopped every simulation that
holds the block. The three bus latency assertions look back four or five
edges with ``$past``, but were disabled only while ``core_rst_n`` was low. A
short pulse keeps that reset low for two or three sampled edges, so a window
reached back before the reset, whose bus registers the reset had cleared,
and the partitions leave reset two edges later still. The logic was right.
Each window now counts only when ``core_rst_n`` was high at every edge it
covers and at the two before.

The ring node took the core reset's asynchronous fall into the data of its
ring flops. ``core_running`` is the output of the ring domain's reset
synchronizer, which ``rst_n`` clears at any point of a ring cycle, and it fed
the logic in front of ``access_req``, ``response_pending``,
``response_data``, ``response_status``, ``ring_out_data`` and
``ring_out_status`` in the same cycle. A fall in the setup and hold window of
a ring edge could send an OK response with some data bits cleared, or close
an access without answering it. No simulation with ideal flops shows this,
so the evidence is structural. The output now passes two ring flops that
only the ring reset clears (``u_core_sync``), and the node sees a core reset
two or three ring edges after ``rst_n`` falls.

The mends are in ``rtl/``. ``eco/base_1v0.patch`` (written by ``make
base-1v0-patch``) takes the base back for releases 1.0 to 1.3, which rebuilt
byte for byte in this session: partition cbf04fcb, 1.0 top d86e257f, 1.1 top
979c5b0b, grade partition 7e6344d9, 1.2 top c9d659eb, 1.3 top 49f427f2
(sha256 prefixes of the final DEFs). Release 1.4's copy takes the repaired
base under its own patches, which apply unchanged.

Tests before and after
----------------------

The bench keeps its twelve runs. Every read of ``STATUS`` with ``[0]`` = 0
must find no AXI burst open, and once the display is idle it must have left
at most four lines to show. ``turns`` and ``axi`` gain the two directed
cases above (in ``turns`` the display holds the last beat of line 15 while
``STATUS`` is polled), and ``core_reset`` gives four pulses of 0.3 ns,
3.1 ns, 0.9 and 1.7 cycles, each released mid-cycle while a frame is
drained, each followed by the reset-value check and then a checked episode.

=============================  ===============================================  ==========
run (7.14 ns)                  1.3 RTL                                          1.3.1 RTL
=============================  ===============================================  ==========
``axi``                        STATUS reads 00000000 with 14 AXI bursts open    pass
``turns``                      STATUS reads 00000000 while the display holds    pass
                               the last beat of line 15 (8 times)
``core_reset``                 drain request not at P3 four cycles after        pass
                               issue (6, 6, 4 and 2 errors for the 4 pulses)
``images``, ``list129``,       STATUS read 0 with bursts open, or with 3,158    pass
``ring_reset``, ``budget``     display beats still to come
other five                     pass                                             pass
=============================  ===============================================  ==========

The same runs fail the same way on release 1.0's RTL at 8.0 ns and pass on
the repaired base. ``make repair-bench-old-rtl`` repeats the first three
rows on 1.3's RTL and passes only when each fails on its check. Each new
check was also seen to fail on a bad bench (the display hold removed, the
poll started late, the burst condition made impossible). Simulated time of
the twelve runs grows from 5.69 to 6.33 ms.

``make repair-reset-fall`` (``scripts/reset_fall_check.tcl``) reads a routed
top in functional mode and follows ``rst_n`` through live logic and through
every clear that it reaches, registers cleared by the synchronizers'
outputs included. A ``ring_clk`` register that this reaches must be cleared
by ``rst_n`` itself, or be a synchronizer's first stage with nothing but
buffers in front and one ring register behind:

.. code-block:: text

   1.0 top:   RESET FALL CHECK: FAIL (70 flops)
              access_req, response_pending, response_data[31:0], response_status[1:0],
              ring_out_data[31:0], ring_out_status[1:0], each from u_core_reset.released
   1.3.1 top: reset fall: 150 registers on ring_clk, rst_n clears 827 registers (2 on ring_clk),
              2 first synchronizer stages (u_ack_sync.meta, u_core_sync.meta)
              RESET FALL CHECK: PASS

Layout
------

The top was laid out afresh with the grade's settings on the grade's
partition (``make top140repair``), with 1.1's pins and supply pin shapes.
The first layout met timing (flow: +0.305 ns setup, +0.091 ns hold; flat
+0.173 ns and +0.015 ns), but its clock reached the registers 0.70 ns later
than 1.3's. The tree builder had built the whole tree from buffers on this
netlist and reached the partitions' clock pins at 1.66 to 1.88 ns at the
tree stage, against 1.00 to 1.25 ns with 1.3's trunk of 45 ``sg13g2_inv_8``
and ``inv_16``. The tree balances every register with the partitions' own
latency, so all of them moved. The chip balances its clock to the block's
insertion, so the second layout names ``sg13g2_inv_16`` for the trunk
(``flow/top/grade_140repair.tcl``). On the same placement that reached the
partition pins at 1.07 to 1.27 ns, and a trial with 1.3's whole cell list at
1.22 to 1.37 ns.

==========================================  ===============  ===============  ==========
clock report, top's registers               first layout     1.3.1            1.3
==========================================  ===============  ===============  ==========
mean insertion, slow                        2.893 ns         2.108 ns         2.196 ns
mean insertion, fast                        1.102 ns         0.908 ns         0.888 ns
flow, final setup / hold                    +0.305 / +0.091  +0.326 / +0.060
flat timing, slow setup / fast hold         +0.173 / +0.015  +0.050 / +0.040  +0.173 / +0.048
==========================================  ===============  ===============  ==========

The flat slow-corner worst path is the recovery of
``u_image_fetch.write_pointer[7]`` from ``u_core_reset.released`` through the
repair buffers of the reset net (+0.050 ns), a weakness of the grade that
the open items list. Both bus bounds hold: a beat is in P3's input register
4 cycles after issue, with at least +4.77 ns of setup on every hop, and the
issue register is held 5 cycles after P3's stall, with at least +2.73 ns.

Sign-off
--------

The grade's partition was signed off again with ``--record`` (SIGNOFF PASS,
29 checks, the same figures as 1.2's), then the top:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=30967 cell_area_um2=6.4848e+05 power_mw=176.05 setup_slack_ns=0.10827 hold_slack_ns=0.032508
   SIGNOFF PASS sre_top_140_repair: 31 passed; not applicable: rebuilt, faults, record

==========================  ===============  ===============
top at sign-off             1.3.1            1.3
==========================  ===============  ===============
setup, slow                 +0.108 ns        +0.263 ns
hold, fast                  +0.033 ns        +0.047 ns
shift mode setup, slow      +1.364 ns
power, workload             176.1 mW         174.5 mW
static IR drop              0.16%            0.14%
cell area                   648,483 um2      651,132 um2
cells after synthesis       30,967           31,684
mutants                     28 of 30, 18/20  28 of 30, 18/20
==========================  ===============  ===============

The first ``--record`` run of the top failed ``levels``, ``lvs`` and
``drc``. A change of the tree builder's hook had made make rerun the
partition's stages after its sign-off. The DEF came out the same
(7e6344d9), but the GDS was written anew, and no run of the partition had
judged that file. Sign-off then read the partition flat, its SRAMs with it,
and found 8,280 Metal2 spacing faults (2,070 at the same place in each
partition) and 32 NWell faults. A KLayout probe of one of them found only
shapes of the line buffers' SRAM bit-cell taps
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_BITKIT_TAP``), the
kit's macro, which sign-off otherwise takes as a black box. The partition's new
sign-off judged the new GDS, and the top's second run passed. The own
checks on the same layout: ``repair-check-scan`` (33 chains),
``repair-check-xcheck`` (no unknown output), ``repair-check-flat-timing``
(all four sessions), ``repair-check-floorplan``, ``equivalence-top140repair``
(EQUIVALENT), ``repair-reset-fall`` and ``repair-reset-fall-bad``,
``repair-bench-old-rtl``, ``repair-clock-report``, the hand-off package
with its checks and ``repair-abstract-same`` (outline, 350 signal pins and
the 2,721 supply pin shapes equal to 1.2's), all pass.

CI from a fresh clone of c1d5ba9 with an empty HOME passed 40 of 40 steps
in 1,752 s, with the flow gate on every routed level (1.0 partition and
top, 1.1 ECO, grade partition, 1.3.1 top, 1.4 partition), and its 1.3.1 top
had the same final DEF as the working checkout (1322529e). CI from a fresh
clone of f118946, after the last changes to the make rules, passed 40 of 40
steps in 1,569 s.

Release run
-----------

``make -k signoff-1.3.1 SIGNOFF_FLAGS=--release`` in a fresh clone of
a8ca4cd, with ``build/`` linked to an empty folder and an empty HOME, ran
for 1,887 s:

.. code-block:: text

   SIGNOFF PASS sre_strip_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sre_top_140_repair: run once with --record, and commit it
   SIGNOFF FAIL sre_top_140_repair (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults
   PASS scan shift: 33 chains of sre_top
   PASS four-state check: sre_top
   PASS flat timing: slow func, fast func, slow shift, fast shift
   RESET FALL CHECK: PASS                  (1.3.1 top)
   RESET FALL CHECK: FAIL (70 flops)       (1.0 top, in the target that must fail)
   PASS equivalence sre_top
   PASS repair-bench-old-rtl: the 1.3.1 bench fails on release 1.3's RTL in each run that holds a new check
   PASS clock report: top140repair slow, fast
   PASS abstract, merged GDS, timing model (slow, typ, fast), constraints, listing   (hand-off checks)
   handoff: no build/top140/final.odb, so that layout must be built first          (g140-handoff)

Two faults of the run itself followed. The commit held no ``record`` rows
for the new top, which the working checkout's ``--record`` run then wrote
(e57a452), and ``repair-abstract-same`` needs release 1.2's package, whose
top a run of ``signoff-1.3.1`` alone had not built (6b449c7 adds it).
With those commits pulled into the same clone, nothing rebuilt, and:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS sre_top_140_repair: 31 passed; not applicable: lock, rebuilt, faults
   PASS abstract comparison: outline 1729.92 x 4010.58 um, 350 signal pins with the same layers,
     shapes and order, and the supply pins VDD and VSS with the same 2721 shapes

``lock`` is not applicable in a clone outside the project's folder. The
clone's routed DEFs were those of the working checkout: 1.3.1 top 1322529e,
1.2 top c9d659eb, grade partition 7e6344d9.

Not run
-------

The full release run of 1.0 to 1.4 (``make -k signoff
SIGNOFF_FLAGS=--release``) was not run again. Test mode is not covered
by the reset fall check, since there the synchronizers pass ``rst_n``
straight through and the tester drives the reset. In the axi case the
bench saw image bursts still open while the frame's last line was on the
display, which was not looked into further.
