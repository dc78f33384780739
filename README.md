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

**Release 1.0 is commit dd44064** (tag `1.0`). `make -k signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit, with an empty
build folder, rebuilt both levels from the RTL to GDS, ended in SIGNOFF
PASS at the partition and then at the top with the release bars, passed
every own check, and built and checked the hand-off package, in about 55 minutes
(`runs/release.rst`). The figures below come from that run, and
`runs/signoff.csv` holds the sign-off figures that it was held to.

## Targets and results

| target | required | measured in the release run | run |
|---|---|---|---|
| core clock | 8.0 ns at slow, 1.08 V, 125 C, 250 ps uncertainty, 5% OCV | setup slack at sign-off: partition +0.154 ns, top +0.178 ns (top with the partition by its views); flat +0.259 ns in functional mode | `runs/signoff.csv`, `runs/flat_timing.rst` |
| hold | 50 ps uncertainty, slow and fast | at sign-off: partition +0.023 ns, top +0.030 ns; flat +0.052 ns | `runs/signoff.csv`, `runs/flat_timing.rst` |
| scan shift mode | 20 MHz, slow and fast | top +1.382 ns at sign-off; flat +2.037 ns setup, +0.052 ns hold | `runs/release.rst`, `runs/flat_timing.rst` |
| throughput | 16 pixels per cycle (goal `bench_px_per_cycle` >= 15.9) | 16.00 | testbench `+test=workload` |
| line budget | lines costed at `LINE_BUDGET` render within it, with the display paced as the panel paces it | worst line 3,731 cycles at a cost of 3,960 with five full-width images, 3,589 at 3,940 with narrow rectangles; no underflow when paced | testbench `+test=budget`, `runs/rtl_image_drain_cost.rst`, `runs/rtl_cost_groups.rst` |
| span latency | beat in P3 at most 5 cycles after issue | 4 cycles, every hop at least +5.19 ns setup and +0.79 ns hold | `runs/flat_timing.rst` |
| stall latency | issue held within 5 cycles | 5 cycles, every hop at least +3.65 ns setup and +0.53 ns hold | `runs/flat_timing.rst` |
| outline | at most 7 mm2, about 1:2.5; goal of the RTL freeze at most 6,945,000 um2 | 1,729.92 x 4,010.58 um, 6,937,983 um2, 1:2.32 | `runs/signoff.csv` (`goals`) |
| partition outline | 62% starting utilization; goal at most 1,168,000 um2 | 1,669.92 x 699.30 um, 1,167,775 um2, 61.9% at floorplan, 70.9% routed | `runs/signoff.csv` (`goals`) |
| channels | at most 30 um | 30 um between partitions and at the sides | `make top-check-floorplan` |
| layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1; top up to TopMetal2 | as required | `signoff/*.limits.toml` |
| static IR drop | partition 1.0%, top 1.5% | partition 0.15%, top 0.12% with every top-layer pin shape fed; top 0.22% fed only at the strap ends, as a core ring gives | `runs/release.rst`, `runs/ir_feed.rst` |
| power | (no limit) | 157.7 mW on the workload at typical, each partition 30.0 mW of it | `runs/signoff.csv` |
| cells | about 120,000 | 24,436 a partition and 30,925 at the top after synthesis, 128,669 in all (LANES = 4) | `runs/signoff.csv` |
| testbench | self-checking, at most twelve runs | 12 of 12 pass, on the RTL and on both levels' netlists | sign-off `bench`, `gatesim` |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 18, partition 28 and 20 | sign-off `mutants`, `runs/mutants.rst` |
| coverage | 90% of lines and branches | top 99.1% and 98.6%, partition 100% and 99.2% | sign-off `coverage` |
| equivalence | last netlist equal to the RTL | both levels proved | `make equivalence-strip equivalence-top` |
| scan | chains of at most 1,000 flops | partition 6 chains of 724 to 725, top 33 chains (24 through the partitions), every chain shifts its length | `make check-scan` |

## RTL freeze

The RTL was frozen at commit 3643556. Each later change has its reason in
`runs/`:

| commit | change | reason |
|---|---|---|
| ecc9b4d | the partition's `strip_id` assertion also waits for its reset pin | `runs/rtl_strip_id_assertion.rst` |
| d52619f | a line that holds an image is charged 240 cycles for the drain reads | `runs/rtl_image_drain_cost.rst` |
| c78c032 | shapes are costed by lane groups, and image widths above 2,040 are taken as 2,040 | `runs/rtl_cost_groups.rst` |
| 5183f71 | the partition units' assertions also wait for its reset pin | `runs/rtl_partition_assertions.rst` |

The partition's logic is unchanged since the freeze. After the top's two
changes its synthesized cell area at the floorplan is slightly smaller
(535,564 against 537,759 um2), so its outline is one row shorter, within
the goal that the locked limits set from the outline of the freeze:

| level | die at the freeze (um) | die as released (um) | goal (um2) |
|---|---|---|---|
| `sre_strip` | 1,669.92 x 699.30 | 1,669.92 x 699.30 | at most 1,168,000 |
| `sre_top` | 1,729.92 x 4,014.36 | 1,729.92 x 4,010.58 | at most 6,945,000 |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan, the bus plan with port
  budgets and the span bus width against the statement of work, the
  integration notes and the review table, each with the run behind its
  figures;
- the reference model and the self-checking testbench, twelve runs that pass
  on the RTL and on both levels' netlists, with mutants and coverage above
  their bars;
- the cost rules, held to the line budget with the display paced as the
  panel paces it (review rows 13 and 15);
- synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  antenna repair, the top's routing ECO and GDS at both levels, with no
  router violation;
- SIGNOFF PASS of the partition and of the top in whole runs with
  `--record` and with `--release`, `goals` passing at both;
- the equivalence proof of both routed netlists against the RTL;
- scan shift through all 6 partition chains and 33 top chains, and the
  four-state check of control outputs after reset;
- flat timing across both levels in both modes and corners, with both
  5-cycle bus bounds held;
- the hand-off package (`make handoff`) and the checks of its views
  (`make handoff-check`);
- the static IR drop of the top with a sparse feed, and the kit's density
  rules on both levels;
- CI from a fresh clone (`.ci/run`): 12 of 12 steps passed in 31 minutes
  at commit 6b75cd5, and the clone's routed layouts were the released ones
  (the same final DEFs).

Open and unchecked:
- the block is handed over without metal fill: every metal layer is below
  the kit's minimum density (Metal2 at 20.9% against 35% at the top), and
  nothing is over a maximum, so the chip's fill can mend it
  (`runs/density.rst`); the fill's own DRC and its effect on timing are
  untested;
- the sparse-feed IR figures rest on ideal sources at the feed points and
  on an assumed 200 um bump array, since the chip's bump map is not known;
  no dynamic drop or current density was analysed;
- sign-off's DRC treats the SRAMs (and, at the top, the partition) as
  black boxes, and the release run leaves out the kit's extra DRC rules at
  both levels, as the sign-off command does for a release of over 10,000
  cells; the whole runs with `--record` included them and passed;
- sign-off's comparison of each netlist with its RTL rests on 20,000
  random cycles for some compare points (the top's image fetcher row
  counters, and in the partition's last run 375 of 14,453 points in the
  lanes); the equivalence checker proves both routed netlists in full;
- the image drain charge of 240 cycles is an upper bound from the drain's
  hold count; the budget run places the paced drain on image beats, but no
  run searches every phase of the drain against them;
- an image 2,041 to 2,047 pixels wide used to be 4 cycles over its cost;
  the width limit removes the gap, but no run showed the old gap;
- mutants that no test reaches are listed with their reasons in
  `runs/mutants.rst`, and two partition mutants are caught only by
  `+test=ring_reset`;
- the Liberty views hold functional mode only, from the nominal
  extraction at every corner, and no chip-level tool has read the views.

`signoff/pending` is empty: no item of either level fails.

## Hand-off package

`make handoff` writes into `build/handoff`, from the built layouts and
without starting a layout stage, for each level: the GDS (the top's with
the partitions and SRAMs merged), the routed DEF, the LEF, Liberty at the
slow, typical and fast corners, the final netlist, SPEF at each sign-off
corner, the constraints of the `func` and `shift` modes, the scan chains
with their flop order, and a listing of every file with its checksum and
the commit it was built from. `make handoff-check` holds each view to the
layout and to flat timing. The integration notes (`doc/integration.rst`)
say what was checked of each view and how, and what was not.

## Sign-off

Sign-off is the `signoff` command installed on this machine, configured in
`signoff/sre_strip.toml` and `signoff/sre_top.toml` with the locked limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS counts as signed off. The
project's own checks (`make checks`, `make gate-strip gate-top`,
`make equivalence-strip equivalence-top`, `make handoff-check`) cover what
the command does not measure.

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
| `make handoff` | GDS, DEF, LEF, netlist, Liberty and SPEF at three corners, SDC of both modes, scan description and checksum listing of both levels in `build/handoff`, from the built layouts |
| `make handoff-check` | checks of the hand-off views against the layout, flat timing and the listing; each `-bad` target must fail |
| `make feed-points feed-ir` | the top's static IR drop with the sparse feeds of `runs/ir_feed.rst` |
| `make density` | the kit's density rules on each level's GDS; fails until the chip's fill is in |
| `make -k signoff` | both levels to GDS, the sign-off command on the partition and then on the top, the checks above, equivalence and the hand-off package; `SIGNOFF_FLAGS=--release` for the release bars |
| `signoff run signoff/sre_top.toml` | the whole sign-off of one level, after `make top` |

`build/` is a link to a folder outside the checkout, so a fresh clone starts
empty and every result rebuilds from committed files.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, the line budget and cost, and the derivation of the main sizes and margins
- `doc/interface.rst`: the specification of every port, register, pixel rule and bus
- `doc/bus_plan.rst`: pipeline flops, repeaters, layers, the span bus width, feedthrough tracks and port budgets
- `doc/integration.rst`: notes for chip integration: pins, budgets, clocks and resets, power feed, fill, scan and the hand-off views
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
