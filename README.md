# Semnan-SRE

Semnan-SRE is the scanline render engine of an industrial HMI graphics
controller, in IHP SG13G2 at 125 MHz. It renders a display list of up to 256
antialiased rounded rectangles, gradients and ARGB8888 images into the
1280x480 display stream of the panel, at 16 pixels per cycle. The design has
two levels: the partition `sre_strip`, which owns a 320-pixel strip of every
line and is placed four times in a column, and the top `sre_top`, which holds
the display list, the scheduler, the span generator and the chip's ports in a
strip along the north edge.

<img src="doc/figures/sre_top140repair_small.png" alt="routed top of release 1.3.2 with the SRAM gap: shared logic and its ten SRAMs in the north strip, four partitions below" width="210">

Routed top of release 1.3.2 as this checkout lays it out, with its SRAMs
apart (DEF sha256 64d13029), on the grade's partition (DEF e8172fc7). The
layout and its hand-off views build at commit 58ad402. Full size:
`doc/figures/sre_top140repair.png`, written by `make top140repair`.

## Targets and results

The figures are those of the layout in the picture: the 1.3.2 top at
7.14 ns (DEF 64d13029) with the grade's partition (DEF e8172fc7), from
their sign-off runs with `--record` at commit 58ad402 (`runs/signoff.csv`)
and the own checks run on the same layouts (run record Sign-off of the
SRAM gap layouts). Where those runs kept no figure, the row says so. No
release run has been made of this layout (section Releases).

| target | required | 1.3.2 top with the SRAM gap (7.14 ns) | run |
|---|---|---|---|
| core clock | 7.14 ns at the slow corner (1.08 V, 125 C), 250 ps uncertainty, 5% OCV | at sign-off: partition +0.184 ns (at least 0.1 asked), top +0.251 ns. Flat +0.096 ns at the slow corner in functional mode | `runs/signoff.csv`, `make repair-check-flat-timing` |
| hold | 50 ps uncertainty, slow and fast | at sign-off: partition +0.030 ns, top +0.039 ns. Flat: met in every session, no figure recorded | `runs/signoff.csv`, `make repair-check-flat-timing` |
| scan shift mode | 20 MHz, slow and fast | met at sign-off and in flat timing; no shift-mode figure recorded | sign-off `slack`, `make repair-check-flat-timing` |
| span latency | beat in P3 at most 5 cycles after issue | met (the flat timing check holds the bound); cycle count and hop slack not recorded | `make repair-check-flat-timing` |
| stall latency | issue held within 5 cycles | met (the flat timing check holds the bound); cycle count and hop slack not recorded | `make repair-check-flat-timing` |
| port budgets | AXI 3.6 ns, display stream 2.8 ns | met at sign-off in both modes | sign-off `sdc`, `slack` |
| throughput | 16 pixels per cycle (goal `bench_px_per_cycle` >= 15.9) | 16 | `runs/signoff.csv` |
| line budget | lines costed at `LINE_BUDGET` render within it, paced as the panel paces the display | largest `LINE_BUDGET` 4,437 (the RTL's, unchanged since release 1.3.2); budget run not recorded for this layout | Budget run of the 140 MHz grade |
| `STATUS[0]` | 1 until the last line of the last frame has been issued (specification, Register ring) | the bench's checks pass | sign-off `bench` |
| short core reset | any length; a request answered BUSY changes no register | the bench's `core_reset` run passes | sign-off `bench` |
| ring node reset fall | no ring flop takes the fall of `rst_n` through logic | 2 first synchronizer stages, no other ring flop reached; the bad case fails on the 1.0 top (70 flops) | `make repair-reset-fall repair-reset-fall-bad`, in CI on commit 2bfbaa8 |
| clock at the top's registers | (no limit) the chip balances its clock to 1.3's | report written; figures not recorded | `make repair-clock-report` |
| outline | at most 7 mm2, about 1:2.5 (goal at most 6,945,000 um2) | 1,729.92 x 4,010.58 um (6,937,983 um2), 1:2.32, as release 1.1's | sign-off `frozen`, `runs/signoff.csv` |
| partition | 62% starting utilization (goal at most 1,168,000 um2) | 1,669.92 x 699.30 um, 62.3% at the start with the SRAM gap in the keep-out; utilization at placement not recorded | `make repair-check-floorplan`, `runs/signoff.csv` |
| channels | at most 30 um | floorplan check passes | `make repair-check-floorplan` |
| layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1, top up to TopMetal2 | sign-off passes them | `signoff/*.limits.toml` |
| static IR drop | partition 1.0%, top 1.5% | sign-off passes both; figures not recorded | sign-off `ir` |
| power | (no limit) | partition 33.9 mW, top 179.2 mW with the partitions, on the workload | `runs/signoff.csv` |
| cells | about 120,000 | 24,139 a partition and 30,752 at the top after synthesis | `runs/signoff.csv` |
| testbench | self-checking, at most twelve runs | sign-off's `bench` and `gatesim` pass; item counts not recorded | sign-off `bench`, `gatesim` |
| mutants, coverage | 26 of 30 and 14 of 20 in control, 90% of lines and branches | sign-off passes both; figures not recorded | sign-off `mutants`, `coverage` |
| equivalence | last netlist equal to the RTL | the routed top proved against the repaired RTL, the partition's against the grade's | `make equivalence-top140repair equivalence-strip140` |
| scan | chains of at most 1,000 flops | 6 partition chains and 33 top chains shift their length | `make repair-check-scan` |
| drop-in for 1.1 to 1.3 | ports, pins, pin order and outline as 1.1's | sign-off `frozen` passes against the 1.1 ECO as this checkout builds it, and the abstract equals the 1.2 top's as built here; not compared with the released 1.1 top's abstract | sign-off `frozen`, `make repair-abstract-same` |
| SRAMs apart | the kit's rules where blocks meet | the kit's main deck and extra rules give no marker on any group of neighbouring blocks beyond the 1P SRAMs' own | `make edge-drc-top140repair` |

## Sign-off state

Only SIGNOFF PASS counts as signed off. Every level that this checkout
builds, laid out at commit 58ad402 and run through `signoff run ...
--record` on its own:

| level | DEF sha256 | sign-off | setup, hold (ns) |
|---|---|---|---|
| 1.0 partition | f5c6c67b | SIGNOFF PASS, 29 checks | +0.090, +0.075 |
| 1.0 top | 23c89ee4 | SIGNOFF PASS, 30 checks | +0.179, +0.024 |
| 1.1 ECO | 7e673f00 | SIGNOFF PASS, 31 checks | +0.179, +0.029 |
| grade partition (1.2, 1.3, 1.3.2) | e8172fc7 | SIGNOFF PASS, 29 checks | +0.184, +0.030 |
| 1.2 top | 285b382a | SIGNOFF PASS, 31 checks | +0.019, +0.059 |
| 1.3 ECO | 92b423fa | SIGNOFF FAIL on `slack` alone | -0.016, +0.059 |
| 1.3.2 top | 64d13029 | SIGNOFF PASS, 31 checks | +0.251, +0.039 |
| 1.4 partition | 6c5945f6 | SIGNOFF PASS, 30 checks | +0.228, +0.034 |
| 1.4 top | 66025dbe | SIGNOFF FAIL on `antenna` alone | +0.182, +0.060 |

`make -k signoff` ends non-zero on the misses in `signoff/pending`:

- 1.3 ECO, sign-off `slack`: setup -0.016 ns at the slow corner on an image fetcher path that the change does not touch.
- 1.4 top, sign-off `antenna`: one net into a header store's `A_ADDR[1]` at a ratio of 279.57 on Metal5 (at most 200).
- Flat timing of the 1.2 top (`g140-check-flat-timing`): setup -0.061 ns on the scheduler's paths into the active list.
- Flat timing of the 1.3 ECO (`id-check-flat-timing`): setup -0.098 ns on the same paths.
- 1.4's routed netlist against 1.3's RTL (`lp-trace-routed`): `ring_out_data` differs first at cycle 344,324 of 355,963 of the budget run, while the bench passes on both; 1.4 carries the repairs of 1.3.1 and 1.3.2, which change what the ring reads back, and the reference is still 1.3's RTL (not checked further).
- 1.4's RTL against 1.3's (`lp-trace-compare`): 12 of 14 bench runs differ, each first on the ring's read-back, for the same reason.
- 1.4's hand-off views (`lp-liberty-clock`): the top's port registers' clock 0.336 ns later than 1.3's at the slow corner (at most 0.1 ns).

The other own checks that ran on these layouts passed (run record
Sign-off of the SRAM gap layouts, section Own checks). They ran level by
level at commit 58ad402, not as one `make -k signoff`; where the targets
table says "not recorded", no figure of that run was kept.

## Releases

| release | commit | what | run |
|---|---|---|---|
| 1.3.2 | 593f61e | 1.3.1 with one more fault of the base RTL mended: a write that the ring node answers BUSY after a short core reset is no longer performed. The top laid out again from the RTL on 1.2's partition with 1.1's pins | Release 1.3.2: BUSY answers after a short core reset |
| 1.3.1 | 6b449c7 | 1.3 with three faults of the base RTL mended: `STATUS[0]` held until the last line has been issued, the bus latency assertions quiet on a core reset shorter than two cycles, and the fall of the core reset synchronized in the ring node. The top laid out again on 1.2's partition with 1.1's pins, its clock trunk as 1.3's | Release 1.3.1: repairs of the base RTL |
| 1.3 | aee56df | the 140 MHz grade reads `ID` = 0x53524502: a metal-only ECO of 1.2's routed top from 15 of its spare cells, on Metal1 to Metal5 and their vias | Release 1.3 from a clean checkout, Release 1.3 ECO: the grade's engine ID |
| 1.2 | fba1284 | the 140 MHz speed grade of 1.1, a drop-in for the chip: both levels laid out again and signed off at 7.14 ns, with the top's outline, pins, pin order and supply straps as 1.1's | Release 1.2 from a clean checkout |
| 1.1 | 1d3f9d3 | 1.0 with the blue-first pixel order (`CTRL.BGR`), added to the routed top as a functional ECO; hand-off views of every corner from that corner's parasitics | Release 1.1 from a clean checkout |
| 1.0 | dd44064 | the design as first signed off and handed over | Release 1.0 from a clean checkout |

Each release is the layout that its commit builds, signed off by a release
run from a fresh clone of that commit. The released layouts of 1.0 to
1.3.2 break the kit's rules NW.b and M2.b where two SRAMs touch, and their
hand-off parasitics, with the timing views written from them, leave out
the vias' resistance (Semnan-SRE releases and Semnan-SRE integration
notes, each in its section Layouts of releases 1.0 to 1.3.2). This
checkout builds the RTL, ECOs and settings of releases 1.0, 1.1, 1.2, 1.3
and 1.3.2 (1.3.1 only at its own commit) with back-to-back SRAMs 3.78 um
apart and side-by-side SRAMs 3.84 um apart, and with parasitics that
count each via; those layouts are not released. Release 1.4 is in
progress.

## Release 1.4, in progress

Release 1.4 lays the grade out again for power (run record Release 1.4:
power and area recovery of the grade). Its RTL gates the clock of most
flops (4,365 of the top's 5,146 and 330 more a partition in that record's
first layout), loads the SRAM capture registers only after a read and
quiets idle SRAM ports, and it carries the repairs of 1.3.1 and 1.3.2.
Its layouts at commit 58ad402:

| figure | required | 1.4 |
|---|---|---|
| power, workload at 7.14 ns | at most 157.0 mW | top 117.5 mW with the partitions, each partition 27.7 mW |
| cell area | partition at most 531,420 um2, top at most 651,132 um2 | 530,699 um2, 621,131 um2 |
| flat timing | at least 0 ns | +0.114 ns setup at the slow corner in functional mode |

Its sign-off verdicts and misses are under Sign-off state. Also open in
1.4: the equivalence checker cannot compare 1.4's RTL with 1.3's with
gates read as enables, and the port traces that stand in differ (above);
no release run.

## Open items

- No metal fill: every metal layer is below the kit's minimum density
  (Metal2 at 20.9% against 35% at the top, run record Metal density of
  both levels, on a layout without the SRAM gap; not measured on the
  layouts with it). The chip's fill can mend it, but its DRC and its
  effect on timing are untested.
- The sparse-feed IR figures assume ideal sources and a 200 um bump array.
  No dynamic drop or current density was analysed.
- Sign-off's DRC takes the SRAMs and the partition as black boxes. The DRC
  where blocks meet (`make edge-drc`) stands in for the blocks' shapes
  against one another and passes on all nine levels at commit 58ad402; it
  leaves the wires and straps over and between the blocks to sign-off.
  Release runs leave out the kit's extra DRC rules, which the `--record`
  runs include.
- The kit's 1P SRAMs break `metal1_pin_Offgrid` on their own (256 markers
  in each RM_IHPSG13_1P_256x16 and 1P_512x16, 1,024 in each 1P_256x64).
  The chip's DRC will see them; the DRC where blocks meet lists them as the
  kit's own.
- The flow's routed repair aims at slack on nominal wire capacitance, and
  sign-off reads the slow corner at 1.12 times it. The levels keep margins
  for that (Semnan-SRE plan, section Layout margins), but the grade's top
  reached only +0.208 ns in the flow, where its repair weighed 1% of
  7.14 ns at 22% of cell area, and sign-off read +0.019 ns. The grade's scheduler paths and
  the link stores' reads into the header stores' addresses are at the
  reach of repair.
- Sign-off cannot see antenna faults across a partition edge. The kit's
  antenna deck made stricter stands in and failed on a planted fault; it
  has not been run on the tops with the SRAM gap.
- The 1.4 top's flow reports one router spacing violation on Metal4 at a
  partition's edge, which sign-off's `routing` and `drc` checks pass.
- The bench's `CTRL.BGR` stall case rests on one line budget of stall being
  long enough for the frame's first beat to be in the FIFO, and no write
  landed in exactly the FIFO-write cycle.
- Sign-off times the 1.1 top with the partition by the flow's nominal views.
  Flat timing on the scaled parasitics stands in.
- Sign-off's netlist comparison rests on 20,000 random cycles for some
  points. The equivalence checker proves every routed netlist in full.
- No run searches every phase of the drain against the image drain charge
  (240 cycles), or showed the old gap of images 2,041 to 2,047 pixels wide.
- Mutants that no test reaches are listed with their reasons (run record
  Mutants), and two partition mutants are caught only by `+test=ring_reset`.
  One hand mutant of the 1.1 logic survives, and it cannot change the stream.
- Four mutants survive the grade's bench, and so the 1.3 bench, which
  changes only the expected `ID` (run record Release 1.3 ECO: the grade's
  engine ID, section Weaknesses). The 1.3.1 and 1.3.2 benches add only the
  checks of their repairs, and no test kills those four yet.
- The Liberty views hold functional mode only. No chip-level tool has read them.
- The reset fall check reads functional mode only. In test mode the
  synchronizers pass `rst_n` straight through and the tester drives it.
- In the bench's case with two full-width images, image bursts were still
  open while the frame's last line was on the display; this was not looked
  into further.
- In release 1.3, 145 of the top's 400 spare cells lie under or beside
  another net's wire and were passed over by the change (Semnan-SRE
  integration notes, section Engine ID (release 1.3)). In 1.4 every spare
  is free.
- CI (`.ci/run`) routes the 1.0 partition and top, the 1.1 ECO, the
  grade's partition, the 1.3.2 top and the 1.4 partition, runs the flow
  gate, early checks and equivalence proofs on each, and the DRC where
  blocks meet on the grade's partition and the 1.3.2 top with its bad
  case. From a fresh clone of commit 2bfbaa8 with an empty HOME it passed
  44 of 44 steps in 1,837 s, and its six routed DEFs were those in the
  tables above. It leaves out the 1.2, 1.3 and 1.4 tops,
  every whole sign-off run, scan shift, flat timing, clock reports, mask
  comparison, port traces, hand-off and the other levels' DRC where blocks
  meet, which `make -k signoff` runs.
- Not run on the layouts with the SRAM gap: `make -k signoff` as one run,
  and any release run.

## Main commands

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/`, and OpenROAD,
KLayout and Verilator, with the IHP SG13G2 PDK in `$PDK_ROOT` and the flow
scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make strip top bgr strip140 top140`, then `make id` | the layouts of 1.0, the 1.1 ECO and the grade from the RTL to GDS, then the 1.3 ECO on the grade's routed top |
| `make strip top bgr strip140 top140repair`, `make -k signoff-1.3.2` | the 1.3.2 top from the RTL to GDS on the grade's partition, then its sign-off runs, own checks, reset fall check, equivalence, clock report and hand-off |
| `make -k signoff` | the sign-off command on every level of 1.0 to 1.4, the own checks, equivalence, mask comparison and hand-off |
| `make -k signoff SIGNOFF_FLAGS=--release` | the release run, in a fresh clone with an empty `build/` |
| `make strip140lp top140lp`, `make -k signoff-1.4` | release 1.4's layouts (after `make strip top bgr`), then its sign-off runs, own checks, port traces, equivalence and hand-off |
| `make -k signoff-1.3` | release 1.3 alone: the sign-off command on its top, its own checks, bench runs, equivalence, mask comparison and hand-off, after the grade's layouts |
| `.ci/run` | CI's test command, ending on a pass and fail count |
| `make handoff handoff-check`, `make g140-handoff g140-handoff-check`, `make id-handoff id-handoff-check`, `make repair-handoff repair-handoff-check` | the hand-off packages of 1.1, 1.2, 1.3 and 1.3.2 and their checks |
| `make edge-drc`, `make edge-drc-LEVEL` | the kit's main deck and extra rules on every group of neighbouring blocks of every level (or one), and the bad case `edge-drc-bad` |

## Documents

The tools, their versions and the step that each runs are in `tools/`. The
history of every release, with the full target tables, the closed and open
lists, the hand-off package, sign-off and every make target, is in
`doc/releases.rst`.

- `doc/plan.rst`: the plan, with the floorplan, clocking, the line budget and cost, and the derivation of the main sizes and margins
- `doc/interface.rst`: the specification of every port, register, pixel rule and bus
- `doc/bus_plan.rst`: pipeline flops, repeaters, layers, the span bus width, feedthrough tracks and port budgets
- `doc/integration.rst`: notes for chip integration: pins, budgets, clocks and resets, power feed, fill, scan and the hand-off views
- `doc/design_review.rst`: the review table
- `eco/`: the patches and ECO stages of releases 1.1 and 1.3, and the patch that takes the base back for releases 1.0 to 1.3
- `repair/`: the build, checks and hand-off of release 1.3.2, and the bench on 1.3.1's RTL
- `runs/`: the run table and a record of each run that decided something
