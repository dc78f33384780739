Release 1.0 from a clean checkout
=================================

Release 1.0 is commit dd44064. We cloned it into a fresh
folder beside the project, linked ``build/`` to an empty folder and ran:

.. code-block:: text

   make -k signoff SIGNOFF_FLAGS=--release

The run rebuilt both levels from the RTL to GDS, ran the sign-off command
with the release bars on the partition and then on the top, then the scan
shift, four-state and flat timing checks, the floorplan checks, the
equivalence proofs, and built and checked the hand-off package. It ended
with exit 0 after 3,268 s (about 55 minutes). The routed DEFs of both
levels were byte for byte those of the working checkout's builds.

.. code-block:: text

   SIGNOFF PASS sre_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sre_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS scan shift: 6 chains of sre_strip
   PASS scan shift: 33 chains of sre_top
   PASS four-state check: sre_strip
   PASS four-state check: sre_top
   PASS flat timing: slow func
   PASS flat timing: fast func
   PASS flat timing: slow shift
   PASS flat timing: fast shift
   check_floorplan: strip place, 0 failed
   check_floorplan: top place, 0 failed
   PASS equivalence sre_strip
   PASS equivalence sre_top
   PASS scan description: sre_strip, 6 chains match build/strip/scan_chains.csv
   PASS scan description: sre_top, 33 chains match build/top/scan_chains.csv
   handoff: 34 files in build/handoff
   PASS abstract: sre_strip
   PASS abstract: sre_top
   PASS merged GDS: sre_strip
   PASS merged GDS: sre_top
   PASS timing model: slow
   PASS timing model: typ
   PASS timing model: fast
   PASS constraints: sre_strip func
   PASS constraints: sre_strip shift
   PASS constraints: sre_top func
   PASS constraints: sre_top shift
   PASS listing: every file listed with its checksum

In the clone the lock check compared the limits with the reference copy
and passed, ``goals`` passed at both levels, and ``record`` held every
figure to ``runs/signoff.csv`` within 2% (17 of 17 at the partition, 16 of
16 at the top). With the release bars the sign-off command leaves out the
kit's extra DRC rules for a design of over 10,000 cells, so the release
DRC ran the main rules only. The whole runs with ``--record`` in the
working checkout ran the extra rules too and passed them (run record Whole
sign-off runs of both levels).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, functional, slow corner (ns)
     - +0.154
     - +0.178
   * - setup slack, scan shift, slow corner (ns)
     - +0.393
     - +1.382
   * - hold slack, fast corner (ns)
     - +0.023
     - +0.030
   * - power on the workload, typical (mW)
     - 30.0
     - 157.7, each partition counted at 30.0
   * - static IR drop, every top-layer pin shape fed
     - 0.15% (1.76 mV)
     - 0.12% (1.45 mV)
   * - die (um)
     - 1,669.92 x 699.30
     - 1,729.92 x 4,010.58
   * - cells after synthesis
     - 24,436
     - 30,925
   * - cell area at the floorplan and routed (um2)
     - 463,089 and 530,538
     - 535,564 and 633,739
   * - line coverage, branch coverage
     - 100%, 99.2%
     - 99.1%, 98.6%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20

Sign-off's comparison of each netlist with its RTL was not a full proof:
375 of the partition's 14,453 compare points and 25 of the top's 18,325
rest on 20,000 random cycles. The equivalence checker proved both routed
netlists in full.
