Whole sign-off runs of both levels
==================================

The first whole runs took each level's layout built from commit e1dd580
(partition 1,669.92 x 699.30 um, top 1,729.92 x 4,014.36 um).

Partition
---------

The first whole run of ``signoff/sre_strip.toml`` passed 27 checks and
failed two:

.. code-block:: text

   FAIL  gatesim  0 of 24 items passed
         fail synth/test=shapes,seed=1: fails from seed1, seed2, seed3, ones:
         %Error: sre_active_list.sv:129: Assertion failed in
         sre_tb.dut.u_scheduler.u_active_list: insert into a full active list
   ERROR record   runs/signoff.csv has no row for sre_strip

The partition is simulated as its netlist inside the top's RTL, which starts
from random states. The testbench held both resets low from time zero, so no
reset edge came before the first clock edge, and the active list's assertion
sampled random registers at that edge. The testbench now drops both resets
at 0.5 ns. The second run then failed gate simulation from two of the four
starts on the ring output, which the ring node clears only at the first ring
edge when its reset synchronizer already starts low; the testbench no longer
judges the slot of that first edge. ``record`` needs a run with ``--record``,
which the third run is.

.. list-table::
   :header-rows: 1

   * - figure (first run)
     - value
   * - setup slack, every mode and corner
     - +0.154 ns
   * - hold slack
     - +0.023 ns
   * - power, workload
     - 30.0 mW
   * - cell area
     - 530,540 um2
   * - wire length
     - 1,750,600 um
   * - static IR drop
     - 0.15% (fed over its 22 TopMetal1 pin shapes of each net)
   * - DRC, LVS, antennas, routing
     - pass

Top
---

The first whole run of ``signoff/sre_top.toml`` passed slack (45 items),
hold, electrical, clocks, crossings, routing, antennas, grid, static IR
drop, power, bench, coverage, mutants, gate simulation, equivalence and the
RTL comparison. It failed three items:

.. code-block:: text

   FAIL  structure  fail constant_output: 12 constant outputs not listed
                    under [[allow]] what = "constant_output": axi_araddr[0], ...
   ERROR lvs        error inside/sre_strip: nothing shows that this macro is
                    clean: give its SPICE as netlist, or give its gds and sign
                    that off first

Its slack figures were +0.104 ns of setup (functional mode, slow corner)
and +0.063 ns of hold (fast corner), with the partition timed by its
views, and its static drop 0.11%, fed over every TopMetal2 pin shape of
each net. The DRC with the kit's extra rules was still running after 100
minutes and was stopped, so it gave no verdict.

The constant outputs are the AXI4 fields that the specification fixes
(``axi_araddr[2:0]``, ``axi_arlen[7:4]``, ``axi_arsize``, ``axi_arburst``), and
they are now listed with that reason. The top's LVS and levels checks need a
whole partition run that says SIGNOFF PASS on the same GDS and RTL, so the
partition is signed off first.

Partition, signed off
---------------------

The whole run with ``--record`` on the same GDS (built from commit e1dd580)
and the RTL of commit ecc9b4d, whose only change is the ``strip_id``
assertion, ended in SIGNOFF PASS:

.. code-block:: text

   PASS  drc          (DRC with the kit's extra rules, 2,467 s)
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sre_strip: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +0.154 ns, hold slack
+0.023 ns, 24,436 cells, 530,538 um2 of cells, 30.0 mW on the workload, and
a static drop of 0.15%.

Top, with the partitions' own reset branch
------------------------------------------

A run without DRC on the new layout (record "Top reset into the
partitions") failed two items. The pending row for the constant AXI outputs
no longer had anything under it, and gate simulation of the synthesized
netlist failed 12 of 24 runs on the partition's ``strip_id`` assertion at
the first clock edge (record "Partition strip_id assertion at the first
clock edge"). Both were mended, and the whole run with ``--record`` then
passed 29 checks, LVS and levels against the partition's PASS included,
and failed DRC on two Metal1 spacing markers below an SRAM (record "Top
routing ECO: Metal1 beside the blocks"). Its timing figures were +0.093 ns
of setup (functional mode, slow corner) and +0.043 ns of hold (fast
corner), and its static drop 0.11%.

Top, signed off
---------------

After the routing ECO the whole run with ``--record`` ended in SIGNOFF
PASS, with the partition's verdict read by the levels check:

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 1367 s
   PASS  drc          (DRC with the kit's extra rules, 3,057 s)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow corner (ns)
     - +0.154
     - +0.096 (scan shift +1.849)
   * - hold slack, fast corner (ns)
     - +0.023
     - +0.032
   * - power on the workload (mW)
     - 30.0
     - 157.0 (the whole design, each partition counted at 30.0)
   * - static IR drop
     - 0.15%
     - 0.11%
   * - cell area (um2)
     - 530,538
     - 637,497

The top is timed with the partition by its views, so its slack leaves out
the paths inside the partitions. Flat timing across both levels is in the
record "Flat timing of the routed top". Both static drops are fed over
every top-layer pin shape of each supply, since the chip's bump positions
are not known, so they are estimates. Sign-off DRC treats the SRAMs and,
at the top, the partition as black boxes, and checks no metal density.

Release run from a clean checkout
---------------------------------

``make -k signoff`` in a fresh clone of commit c0687b5, with an empty build
folder, rebuilt both levels from the RTL to GDS (the top with its routing
ECO), ran the sign-off command on the partition and then on the top, and
ran the own checks. It took about 1 hour 40 minutes beside a CI run.

.. code-block:: text

   SIGNOFF PASS sre_strip: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sre_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS scan shift: 33 chains of sre_top
   PASS four-state check: sre_top
   PASS flat timing: slow shift
   check_floorplan: top place, 0 failed

Every figure equalled that of the runs above (top setup +0.096019 ns, hold
+0.031537 ns). In the clone the sign-off command found no reference copy
of the locked limits to compare with, so its lock check was not applicable
there. The runs in the working checkout passed it.

Closure runs: outline goals, cost rules and the rebuilt top
-----------------------------------------------------------

The locked limits now hold the outline of the RTL freeze as a goal on
``die_area_um2`` at each level. Three RTL changes followed, each with its
record: the image drain charge (Image lines at the line budget) and the
lane-group cost with the image width limit (Span bus review: lane groups
and wide images) in the top's scheduler and loader, and the partition
assertions' reset (Partition assertions at the first clock edge). The
partition's netlist and layout are those of commit e1dd580, since none of
the changes reaches its logic. The top was rebuilt from commit c78c032 and
is one row shorter, 1,729.92 x 4,010.58 um, because its synthesized cell
area came out slightly smaller.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what it showed
   * - partition, ``--record``, RTL of c78c032
     - SIGNOFF PASS, 29 checks
     - ``goals`` passes (1,167,775 um2 against at most 1,168,000); figures
       as before
   * - top, ``--record``, layout of c78c032
     - SIGNOFF FAIL (28 passed)
     - ``gatesim`` failed 12 of 24 runs on the partition's bus-stage
       assertion from random start 2, and ``levels`` found the partition's
       RTL changed since its run; ``goals`` passes (6,937,905 um2 against at
       most 6,945,000)
   * - top, ``--only gatesim``, with the assertion fix
     - 24 of 24 runs pass
     - the fix of the record Partition assertions at the first clock edge
   * - partition, ``--record``, RTL of 5183f71
     - SIGNOFF PASS, 29 checks
     - the partition on the RTL of the release, with the same figures
   * - top, ``--record``, RTL of dd44064 (the release)
     - SIGNOFF PASS, 30 checks
     - DRC with the kit's extra rules (3,587 s), ``levels`` and ``goals``
       pass, and the figures equal those recorded before

The top's run wrote its figures to ``runs/signoff.csv`` although its
verdict was FAIL, since ``--record`` records every measured figure. They
are the figures of the rebuilt top's own checks, all of which passed:
setup slack +0.178 ns, hold +0.030 ns, 157.65 mW, 633,739 um2 of cells.
The top's last run, on the same layout with the partition's assertion
fix, passed every check and wrote the same figures. The release run (run
record Release 1.0 from a clean checkout) judged both layouts again,
rebuilt from the release commit.
