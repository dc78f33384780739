Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 1d3f9d3: release 1.0 with the blue-first pixel
order added to the routed top as a functional ECO (run record Release 1.1
ECO: blue-first pixel order on the routed top), and hand-off views written
for each corner from that corner's parasitics (run record Hand-off views of
release 1.1). We cloned the commit into a fresh folder beside the project,
linked ``build/`` to an empty folder and ran:

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release

The run rebuilt 1.0's partition and top from the RTL to GDS, synthesized
the patched RTL, applied the ECO stage to the rebuilt top and ran the top's
final stage on it. It then ran the sign-off command with the release bars
on the partition, on the 1.0 top and on the ECO's top, the scan shift,
four-state and flat timing checks of 1.0 and of the ECO, the floorplan
checks, the three equivalence proofs, and built and checked the 1.1
hand-off package. It ended with exit 0 after 3,843 s (64 minutes), with
nothing else running on the machine. The routed DEFs of the partition and
the 1.0 top were byte for byte those of the release 1.0 run, and the ECO's
those of the working checkout's build.


.. code-block:: text

   SIGNOFF PASS sre_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sre_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sre_top_bgr: 32 passed; not applicable: rebuilt, faults
   PASS scan shift: 6 chains of sre_strip
   PASS scan shift: 33 chains of sre_top            (1.0 top, then the ECO's)
   PASS scan shift: 33 chains of sre_top
   PASS four-state check: sre_strip
   PASS four-state check: sre_top                   (1.0 RTL, then the patched)
   PASS four-state check: sre_top
   PASS flat timing: slow func, fast func, slow shift, fast shift   (both tops)
   check_floorplan: top final, 0 failed             (the ECO's database)
   PASS equivalence sre_strip
   PASS equivalence sre_top                         (1.0 top, then the ECO's)
   PASS equivalence sre_top
   PASS scan description: sre_strip, 6 chains match build/strip/scan_chains.csv
   PASS scan description: sre_top, 33 chains match build/bgr/scan_chains.csv
   handoff: 40 files in build/handoff
   PASS abstract: sre_strip, sre_top
   PASS merged GDS: sre_strip, sre_top
   PASS timing model: slow, typ, fast
   PASS constraints: sre_strip func, sre_strip shift, sre_top func, sre_top shift
   PASS listing: every file listed with its checksum

The floorplan checks of the partition and the 1.0 top print only on a
miss, and make ended without error. In the clone the lock check passed at
all three, ``goals`` passed at all three (at the ECO's top also 79 cells
added and 237 nets rerouted, within 90 and 290), ``frozen`` and ``levels``
passed at the ECO's top, and ``record`` held every figure to
``runs/signoff.csv`` within 2% (17 of 17 at the partition, 16 of 16 at each
top). With the release bars the sign-off command leaves out the kit's extra
DRC rules for a design of over 10,000 cells. The whole run of the ECO's top
with ``--record`` in the working checkout ran them and passed (run record
Release 1.1 ECO: blue-first pixel order on the routed top), as those of
1.0 did.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - partition
     - 1.0 top
     - 1.1 top
   * - setup slack, functional, slow corner (ns)
     - +0.154
     - +0.178
     - +0.178
   * - setup slack, scan shift, slow corner (ns)
     - +0.393
     - +1.382
     - +1.382
   * - hold slack, fast corner (ns)
     - +0.023
     - +0.030
     - +0.030
   * - flat timing, slow setup and fast hold, scaled parasitics (ns)
     - 
     - +0.059, +0.028
     - +0.059, +0.029
   * - power on the workload, typical (mW)
     - 30.0
     - 157.65
     - 157.68
   * - static IR drop, every top-layer pin shape fed
     - 0.15% (1.76 mV)
     - 0.12% (1.45 mV)
     - 0.12% (1.45 mV)
   * - die (um)
     - 1,669.92 x 699.30
     - 1,729.92 x 4,010.58
     - 1,729.92 x 4,010.58
   * - cells after synthesis
     - 24,436
     - 30,925
     - 31,124
   * - cell area routed (um2)
     - 530,538
     - 633,739
     - 635,221
   * - line and branch coverage
     - 100%, 99.2%
     - 99.1%, 98.6%
     - 99.1%, 98.6%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - timing model against flat, largest difference (ns)
     - slow -0.017, typ +0.014, fast -0.012
     -
     -

Sign-off's comparison of each netlist with its RTL was not a full proof:
375 of the partition's compare points and 24 of the ECO's top's 18,331
rest on 20,000 random cycles. The equivalence checker proved all three
routed netlists in full, the ECO's against the patched RTL.

What failed on the way
----------------------

The first release run, of commit 19c06f6, passed every check but one:
``record`` at the ECO's top failed, because ``runs/signoff.csv`` had no
row for ``sre_top_bgr`` yet ("run once with --record, and commit it").
The whole run with ``--record`` had written them in the working checkout
while that release run was going. Commit 1d3f9d3 adds those rows and
changes nothing else that the build reads, and its run is the one above.

CI from a fresh clone, with an empty home folder, passed 17 of 17 steps in
two lanes side by side, the ECO stage, its floorplan check, its proof and
both 1.1 bench runs included, with the same three routed DEFs: in 1,115 s
at commit 19c06f6, and in 918 s at commit 03ce507, which adds the records
and the strict antenna check to 1d3f9d3.
