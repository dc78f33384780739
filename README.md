# Semnan-SRE

Semnan-SRE is the scanline render engine of an industrial HMI graphics
controller, in IHP SG13G2 at 125 MHz. It renders a display list of up to 256
antialiased rounded rectangles, gradients and ARGB8888 images into the
1280x480 display stream of the panel, at 16 pixels per cycle. The design has
two levels: the partition `sre_strip`, which owns a 320-pixel strip of every
line and is placed four times in a column, and the top `sre_top`, which holds
the display list, the scheduler, the span generator and the chip's ports in a
strip along the north edge.

<img src="doc/figures/sre_top_small.png" alt="routed top: shared logic and its ten SRAMs in the north strip, four partitions below" width="210">

**State: signed off.** Both levels end in SIGNOFF PASS in whole runs of the
sign-off command, and the project's own checks pass on the same layouts.
The partition was signed off on the GDS built from commit e1dd580 with the
RTL of commit ecc9b4d (netlists identical to those of the RTL freeze), and
the top on the layout built from commit f8b3bc4, which adds a routing ECO
stage. The figures below come from those runs (`runs/signoff.csv`,
`runs/signoff_full.rst`) and from the flat timing and checks of the same
layouts. `make -k signoff` in a clean clone of commit c0687b5 rebuilt
both levels, ended in SIGNOFF PASS at both with the same figures, and
passed every own check.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 8.0 ns at slow, 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup slack at sign-off: partition +0.154 ns, top +0.096 ns (top with the partition by its views); flat +0.259 ns in functional mode | `runs/signoff_full.rst`, `runs/flat_timing.rst` |
| hold | 50 ps uncertainty, slow and fast | at sign-off: partition +0.023 ns, top +0.032 ns; flat +0.015 ns | `runs/signoff_full.rst`, `runs/flat_timing.rst` |
| scan shift mode | 20 MHz, slow and fast | top +1.849 ns at sign-off; flat +2.512 ns setup, +0.015 ns hold | `runs/signoff_full.rst`, `runs/flat_timing.rst` |
| throughput | 16 pixels per cycle (goal `bench_px_per_cycle` >= 15.9) | 16.00 | testbench `+test=workload` |
| span latency | beat in P3 at most 5 cycles after issue | 4 cycles, every hop at least +5.31 ns setup and +0.87 ns hold | `runs/flat_timing.rst` |
| stall latency | issue held within 5 cycles | 5 cycles, every hop at least +4.74 ns setup and +0.48 ns hold | `runs/flat_timing.rst` |
| outline | at most 7 mm2, about 1:2.5 | 1,729.92 x 4,014.36 um, 6.94 mm2, 1:2.32 | `build/top/figures.csv` |
| partition outline | 62% starting utilization | 1,669.92 x 699.30 um, 61.9% at floorplan, 70.9% routed | `runs/layout_strip_route.rst` |
| channels | at most 30 um | 30 um between partitions and at the sides | `make top-check-floorplan` |
| layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top up to TopMetal2 | as required | `signoff/*.limits.toml` |
| static IR drop | partition 1.0%, top 1.5% | partition 0.15%, top 0.11% (estimates: each grid is fed over all its top-layer pin shapes, since the chip's bump positions are not known) | `runs/signoff_full.rst` |
| power | (no limit) | 157 mW on the workload at typical, each partition 30.0 mW of it | `runs/signoff_full.rst` |
| cells | about 120,000 | 24,440 a partition and 30,660 at the top after synthesis, 128,420 in all (LANES = 4) | `build/*/synth/summary.txt`, `runs/trial_synthesis.rst` |
| testbench | self-checking, twelve runs | 12 of 12 pass, on the RTL and on both levels' netlists | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 18, partition 28 and 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | top 99.3% and 98.8%, partition 100% and 99.2% | sign-off `coverage` |
| equivalence | last netlist equal to the RTL | both levels proved | `make equivalence-strip equivalence-top` |
| scan | chains of at most 1,000 flops | partition 6 chains of 724 to 725, top 9 chains, every chain shifts its length | `make check-scan` |

## RTL freeze

The RTL was frozen at commit 3643556. Later changes need a reason from a
report, a review or a failing test, recorded in `runs/`; the only one so
far is the `strip_id` assertion of commit ecc9b4d. The outline that the
partition's starting utilization of 62% gives, for a goal on
`die_area_um2`:

| level | die (um) | die (mm2) | core (um) | core (mm2) |
|---|---|---|---|---|
| `sre_strip` | 1,669.92 x 699.30 | 1.168 | 1,669.92 x 699.30 | 1.168 |
| `sre_top` | 1,729.92 x 4,014.36 | 6.945 | 1,729.92 x 4,010.58 | 6.938 |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan, the bus plan with port
  budgets, the integration notes and the review table;
- the reference model and the self-checking testbench, twelve runs that pass
  on the RTL and on both levels' netlists, with mutants and coverage above
  their bars;
- the RTL of every unit at full size, frozen at commit 3643556; the one
  change since (commit ecc9b4d) is an assertion, with its reason in
  `runs/rtl_strip_id_assertion.rst`;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  antenna repair, the top's routing ECO and GDS at both levels, with no
  router violation;
- SIGNOFF PASS of the partition and of the top, with DRC (the kit's extra
  rules included) and LVS clean;
- the equivalence proof of both routed netlists against the RTL;
- scan shift through all 6 partition chains and 33 top chains, and the
  four-state check of control outputs after reset;
- flat timing across both levels in both modes and corners, with both
  5-cycle bus bounds held;
- CI from a fresh clone: 12 steps passed in about 30 minutes at commit
  c0687b5, and the clone's routed top is the signed-off one (the same
  final DEF).

Open and unchecked:
- sign-off's comparison of the top's netlist with its RTL rests on 20,000
  random cycles for 15 of its 18,327 compare points (the image fetcher's
  row counters); the equivalence checker proves the whole routed netlist;
- the static IR figures rest on ideal supplies at every top-layer pin
  shape, and need the chip's bump positions to mean more;
- sign-off checks no metal density, and treats the SRAMs (and, at the top,
  the partition) as black boxes in DRC;
- a line of four full-width images takes 2,734 cycles against its cost of
  2,720 (row 13 of the review table); it stays within the line budget;
- mutants that no test reaches are listed with their reasons in
  `runs/mutants.rst`, and two partition mutants are caught only by
  `+test=ring_reset`;
- the least hold slack in flat timing, +0.015 ns, is on the AXI read data
  inputs with the minimum input delay of 0 ns that their budget gives, so
  it holds with little to spare.

`signoff/pending` is empty: no item of either level fails.

## Sign-off

Sign-off is the `signoff` command installed on this machine, configured in
`signoff/sre_strip.toml` and `signoff/sre_top.toml` with the locked limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS counts as signed off. The
project's own checks (`make checks`, `make gate-strip gate-top`,
`make equivalence-strip equivalence-top`) cover what the command does not measure.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/`
(`tools/README.rst` gives their versions and which step each runs), and the
open tools OpenROAD, KLayout and Verilator that the sign-off command and the
pictures use, with the IHP SG13G2 PDK in `$PDK_ROOT` and the flow scripts'
platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: functional sign-off groups, both levels through routing, early sign-off, floorplan checks, the flow gate and equivalence, ending on a pass and fail count |
| `make strip`, `make top` | one level from RTL to GDS, pictures and (for the partition) its LEF and Liberty views |
| `make checks` | scan shift simulation, four-state check and flat timing |
| `make figures` | copies the layout pictures into `doc/figures` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and constraints of both levels in `build/handoff` |
| `make -k signoff` | both levels to GDS, the sign-off command on the partition and then on the top, and the checks above |
| `signoff run signoff/sre_top.toml` | the whole sign-off of one level, after `make top` |

`build/` is a link to a folder outside the checkout, so a fresh clone starts
empty and every result rebuilds from committed files.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and the derivation of the main sizes and margins
- `doc/interface.rst`: the specification of every port, register, pixel rule and bus
- `doc/bus_plan.rst`: pipeline flops, repeaters, layers, feedthrough tracks and port budgets
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
