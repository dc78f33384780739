Release 1.3 from a clean checkout
=================================

Release 1.3 is the 140 MHz grade with its own engine ID, made by a
metal-only change of release 1.2's routed top (run record Release 1.3 ECO:
the grade's engine ID), at commit aee56df. We cloned that commit into a
fresh folder beside the project, linked ``build/`` to an empty folder and
ran:

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release

The run rebuilt release 1.0's partition and top, the 1.1 ECO, both levels
of the grade and the 1.3 ECO, from the RTL to GDS. It ran the sign-off
command with the release bars on all six, the own checks of 1.0, 1.1, the
grade and 1.3, the equivalence proofs, the grade's budget run, port traces
and clock reports, the 1.3 bench runs, the start-checksum stop, the mask
comparison with its planted cases, and built the three hand-off packages
with their checks. It ended with exit 0 after 6,141 s (102 minutes), with
nothing else running on the machine.

.. code-block:: text

   SIGNOFF PASS sre_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sre_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sre_top_bgr: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS sre_strip_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sre_top_140: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS sre_top_140_id: 32 passed; not applicable: rebuilt, faults
   PASS scan shift: 33 chains of sre_top                         (1.0, 1.1, the grade and 1.3)
   PASS flat timing: slow func                                   (the same four, all four sessions each)
   PASS equivalence sre_top                                      (the same four)
   PASS id-bench: the 1.3 bench on the patched RTL
   PASS id-bench-old-rtl: the 1.3 bench fails on release 1.2's RTL by the ID read alone
   PASS id-locked-bench-rtl: the grade's bench fails on the 1.3 RTL by the ID read alone
   PASS id-locked-bench-netlist: the grade's bench fails on the ECO's netlist by the ID read alone
   PASS id-bench-judges-bad: each judge fails on the other kind of run
   PASS id-start-bad: the stage stops on a start that is not release 1.2's
   PASS masks                                                    (1.3 against 1.2: Metal1 to Metal5, Via1 to Via4)
   PASS masks-bad: 5 cases
   handoff: 40 files in build/handoff140id
   PASS abstract comparison: outline 1729.92 x 4010.58 um, 350 signal pins with the same layers,
     shapes and order, and the supply pins VDD and VSS with the same 2721 shapes, as build/handoff140/sre_top.lef
   PASS id-scan-same

The log holds 282 lines that begin with PASS and three that begin with
FAIL. Those three are the cases that must fail, inside targets that pass
only when they do: 1.2's netlist against the 1.3 RTL
(``equivalence-top140id-bad``, NOT-EQUIVALENT) and each bench judge on the
other kind of run (``id-bench-judges-bad``). No make target failed.

The ``record`` check held every figure to ``runs/signoff.csv`` within 2% at
all six levels. ``frozen`` and ``goals`` passed at the 1.1 top, the grade's
top and the 1.3 top, and ``levels`` at every top. The routed DEFs of all
six were byte for byte those of the working checkout (sha256 prefixes:
partition cbf04fcb, 1.0 top d86e257f, 1.1 top 979c5b0b, grade partition
7e6344d9, grade top c9d659eb, 1.3 top 49f427f2). The grade's two DEFs are
those whose full checksums the ECO stage requires, so the stage ran on
release 1.2's layout as it went to masks. With the release bars the sign-off
command leaves out the kit's extra DRC rules for a design of over 10,000
cells; the ``--record`` run of the 1.3 top ran them and passed (run record
Release 1.3 ECO: the grade's engine ID).

=======================================  =========  =========  ==========
figure                                   grade      grade top  1.3 top
                                         partition
=======================================  =========  =========  ==========
period (ns)                              7.14       7.14       7.14
setup slack, slow corner (ns)            +0.249     +0.263     +0.263
hold slack, fast corner (ns)             +0.081     +0.047     +0.047
power on the workload (mW)               33.1       174.5      174.5
flat timing, functional setup (ns)                  +0.173     +0.173
flat timing, shift setup (ns)                       +1.375     +1.310
=======================================  =========  =========  ==========

The 1.3 top's shift-mode figure is the new ``held_addr[7]`` path to
``access_rdata[0]``, which the handshake bounds to one core period in both
modes. The grade's flat report also shows that the least setup slack along
the stall chain is +2.27 ns, on the hop from the top's stall register to
the issue register (151 registers), in 1.2 and 1.3 alike; the record The
140 MHz grade gave +4.47 ns, which counts the hops between partitions only.

CI from a fresh clone of commit 2e339b5, whose code is that of the release,
with an empty ``HOME`` (``.ci/run``): 32 of 32 steps in 1,330 s, while the
1.3 top's ``--record`` sign-off ran beside it. Its ECO DEF was 49f427f2 too.
Again from a fresh clone of commit 68b3229, which adds only documents and
the picture rules to the release, with nothing beside it: 32 of 32 in
1,186 s.

What the run does not cover: it is one pass at a fixed thread count and
was not repeated; the kit's extra DRC rules are left out as said above; the
open items of the README stand.
