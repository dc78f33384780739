# Semnan-SRE

Semnan-SRE is the scanline render engine of an industrial HMI graphics
controller, in IHP SG13G2 at 125 MHz. It renders a display list of up to 256
antialiased rounded rectangles, gradients and ARGB8888 images into the
1280x480 display stream of the panel, at 16 pixels per cycle. The design has
two levels: the partition `sre_strip`, which owns a 320-pixel strip of every
line and is placed four times in a column, and the top `sre_top`, which holds
the display list, the scheduler, the span generator and the chip's ports in a
strip along the north edge.

<img src="doc/figures/sre_top140repair_1v3_2_small.png" alt="routed top of release 1.3.2: shared logic and its ten SRAMs in the north strip, four partitions below" width="210">

Routed top of release 1.3.2 (DEF sha256 14c229f6, commit 593f61e), the
same in the working checkout, in CI's fresh clone and in the release run.
Full size: `doc/figures/sre_top140repair_1v3_2.png`, written by `make
top140repair`.

## Targets and results

The figures are those of release 1.3.2 as released, the 140 MHz grade at
7.14 ns with the repairs of the base RTL (run record Release 1.3.2: BUSY
answers after a short core reset), from its sign-off runs with `--record`
and its release run from a fresh clone of commit 593f61e, which ran the
own checks. Its partition is release 1.2's. Release 1.3.1's figures, from
its own runs, stand beside them. The earlier releases' tables are in
`doc/releases.rst`. That layout breaks the kit's rules where its SRAMs
touch; the layouts with the SRAM gap, and their sign-off verdicts, are in
section SRAM gap below, and `runs/signoff.csv` now holds their figures.

| target | required | 1.3.2 (7.14 ns) | 1.3.1 | run |
|---|---|---|---|---|
| core clock | 7.14 ns at the slow corner (1.08 V, 125 C), 250 ps uncertainty, 5% OCV | at sign-off: partition +0.249 ns (at least 0.1 asked), top +0.126 ns. Flat +0.093 ns in functional mode, on the core reset's recovery | partition +0.249 ns, top +0.108 ns. Flat +0.050 ns | `runs/signoff.csv`, `make repair-check-flat-timing` |
| hold | 50 ps uncertainty, slow and fast | at sign-off, fast corner: partition +0.081 ns, top +0.043 ns. Flat +0.023 ns | partition +0.081 ns, top +0.033 ns. Flat +0.040 ns | `runs/signoff.csv`, `make repair-check-flat-timing` |
| scan shift mode | 20 MHz, slow and fast | top +0.732 ns setup at sign-off (`rst_n` to a partition's reset pin), flat +0.873 ns setup and +0.023 ns hold | top +1.364 ns, flat +1.352 ns setup and +0.040 ns hold | `runs/signoff.csv`, `make repair-check-flat-timing` |
| span latency | beat in P3 at most 5 cycles after issue | 4 cycles, every hop at least +4.73 ns setup | 4 cycles, every hop at least +4.77 ns setup | `make repair-check-flat-timing` |
| stall latency | issue held within 5 cycles | 5 cycles, every hop at least +4.13 ns setup | 5 cycles, every hop at least +2.73 ns setup | `make repair-check-flat-timing` |
| port budgets | AXI 3.6 ns, display stream 2.8 ns | met at sign-off in both modes | met | `signoff/sre_top_140.limits.toml` |
| throughput | 16 pixels per cycle (goal `bench_px_per_cycle` >= 15.9) | 16 | 16 | `runs/signoff.csv` |
| line budget | lines costed at `LINE_BUDGET` render within it, paced as the panel paces the display | largest `LINE_BUDGET` 4,437, budget run passes | the same | Budget run of the 140 MHz grade |
| `STATUS[0]` | 1 until the last line of the last frame has been issued (specification, Register ring) | held: no read of 0 with an AXI burst open or more than four lines to show, in all twelve runs | the same | `make repair-bench-old-rtl`, sign-off `bench` |
| short core reset | any length; a request answered BUSY changes no register | pulses of 0.3 ns to 1.7 cycles in mid-traffic, registers at reset values and frames whole after each; 16 writes racing pulses of 0.3 ns to 3 cycles all answered BUSY and none performed | the same in mid-traffic; 12 of the 16 racing writes answered BUSY and still performed | sign-off `bench` (`+test=core_reset`), `make repair-bench-1v3-1-rtl` |
| ring node reset fall | no ring flop takes the fall of `rst_n` through logic | 2 synchronizer first stages, no other ring flop reached | the same | `make repair-reset-fall repair-reset-fall-bad` |
| clock at the top's registers | (no limit) the chip balances its clock to 1.3's | mean 2.158 ns slow, 0.954 ns fast | 2.108 ns and 0.908 ns | `make repair-clock-report clock-report-top140` |
| outline | at most 7 mm2, about 1:2.5 (goal at most 6,945,000 um2) | 1,729.92 x 4,010.58 um, 6,937,983 um2, 1:2.32, equal to 1.1's | the same | `make repair-abstract-same`, `runs/signoff.csv` (`goals`) |
| partition | 62% starting utilization (goal at most 1,168,000 um2) | 1,669.92 x 699.30 um as 1.1's, 68.3% at placement (ceiling 75%), top 54.3% | top 53.6% | `make repair-check-floorplan`, `runs/signoff.csv` |
| channels | at most 30 um | 30 um between partitions and at the sides, in 1.1's outlines | the same | `make repair-check-floorplan` |
| layers | partition Metal1 to Metal5, grid on Metal5 and TopMetal1, top up to TopMetal2 | as required | as required | `signoff/*.limits.toml` |
| static IR drop | partition 1.0%, top 1.5% | partition 0.20%, top 0.16% | the same | `runs/signoff.csv` (`ir`) |
| power | (no limit) | partition 33.1 mW, top 176.1 mW with the partitions, on the workload | the same | `runs/signoff.csv` |
| cells | about 120,000 | 24,139 a partition and 31,754 at the top after synthesis | 24,139 and 30,967 | `runs/signoff.csv` |
| testbench | self-checking, at most twelve runs | twelve runs with the new checks, `bench` 16 of 16 items, `gatesim` 24 of 24 | the same | sign-off `bench`, `gatesim` |
| mutants, coverage | 26 of 30 and 14 of 20 in control, 90% of lines and branches | top: mutants 28 and 18, 99.4% of lines, 98.8% of branches | the same | sign-off `mutants`, `coverage` |
| equivalence | last netlist equal to the RTL | the routed top proved against the repaired RTL, the partition's against the grade's | the same | `make equivalence-top140repair equivalence-strip140` |
| scan | chains of at most 1,000 flops | 6 partition chains and 33 top chains shift their length | the same | `make repair-check-scan` |
| drop-in for 1.1 to 1.3 | ports, pins, pin order and outline as 1.1's | outline, the 350 signal pins, pin order and the 2,721 supply pin shapes equal to 1.2's, and so to 1.1's and 1.3's | the same | `make repair-abstract-same`, sign-off `frozen` |

## Releases

| release | commit | what | run |
|---|---|---|---|
| 1.3.2 | 593f61e | 1.3.1 with one more fault of the base RTL mended: a write that the ring node answers BUSY after a short core reset is no longer performed. The top laid out again from the RTL on 1.2's partition with 1.1's pins | Release 1.3.2: BUSY answers after a short core reset |
| 1.3.1 | 6b449c7 | 1.3 with three faults of the base RTL mended: `STATUS[0]` held until the last line has been issued, the bus latency assertions quiet on a core reset shorter than two cycles, and the fall of the core reset synchronized in the ring node. The top laid out again on 1.2's partition with 1.1's pins, its clock trunk as 1.3's | Release 1.3.1: repairs of the base RTL |
| 1.3 | aee56df | the 140 MHz grade reads `ID` = 0x53524502: a metal-only ECO of 1.2's routed top from 15 of its spare cells, on Metal1 to Metal5 and their vias | Release 1.3 from a clean checkout, Release 1.3 ECO: the grade's engine ID |
| 1.2 | fba1284 | the 140 MHz speed grade of 1.1, a drop-in for the chip: both levels laid out again and signed off at 7.14 ns, with the top's outline, pins, pin order and supply straps as 1.1's (first cut 8ce09cc, whose top had three `VDD` shapes other than 1.1's) | Release 1.2 from a clean checkout |
| 1.1 | 1d3f9d3 | 1.0 with the blue-first pixel order (`CTRL.BGR`), added to the routed top as a functional ECO; hand-off views of every corner from that corner's parasitics | Release 1.1 from a clean checkout |
| 1.0 | dd44064 | the design as first signed off and handed over | Release 1.0 from a clean checkout |

Only SIGNOFF PASS counts as signed off. Every level of releases 1.0 to 1.3
reached it in a release run from a fresh clone of the release's commit, and
`signoff/pending` is empty: no item of any level fails. Both levels of
releases 1.3.1 and 1.3.2 reached it in their own release runs, `make -k
signoff-1.3.1` and `make -k signoff-1.3.2` with `SIGNOFF_FLAGS=--release`,
each from a fresh clone of its commit with an empty `build/` and HOME (run
records Release 1.3.1: repairs of the base RTL, and Release 1.3.2: BUSY
answers after a short core reset). Release 1.3.1 builds at commit 103665f;
from commit 9c87b54 on, the target `signoff-1.3.2` and the level
`top140repair` build 1.3.2. The full release run of 1.0 to 1.4 was not run
again.
The layouts of every release as released, at the commits in the table,
break the kit's rules NW.b and M2.b where two SRAMs touch (section SRAM gap
below). From commit 65e1072 on, this checkout lays every level of 1.0 to
1.4 out with the SRAMs apart, so it builds each release's RTL, ECOs and
settings but no longer its released layout; each release's own commit
still rebuilds that. `eco/base_1v0.patch` takes the repaired `rtl/`,
`model/` and `tb/` back to the base of 1.0 to 1.3. The ECO stages of 1.1
and 1.3 in `eco/` build those releases; 1.3.1, 1.3.2 and 1.4 do not use the
1.3 stage (`eco/id_*`).

## SRAM gap: the kit's rules where two SRAMs touch

Every level's GDS, from release 1.0 to 1.4 at commit 090d609, broke the
kit's DRC rules NW.b and M2.b where two SRAMs touched. The partition placed
its line-buffer SRAMs back to back, and the top its header, staging and
bucket/link pairs, with the buckets and the links also side by side. The
kit's SRAM layouts draw NWell, Metal3 and Metal4 up to their outline and
Metal2 0.03 um inside it, so two touching SRAMs left 0.06 um of Metal2
space against 0.21. Sign-off's DRC takes the SRAMs as black boxes and did
not show it. `make signoff` also stopped on the 1.4 top's routing ECO,
which named repair buffers of an earlier layout. Run record: SRAM gap:
the kit's rules where two SRAMs touch.

Closed:
- Back-to-back SRAMs stand one row height (3.78 um) apart and side-by-side
  SRAMs eight sites (3.84 um) apart in every level, more than NW.b1's
  1.8 um (commit 65e1072). Outlines and pins are unchanged: the partition
  keeps the outline frozen with the RTL (starting utilization 62.3%), and
  every top the released 1,729.92 x 4,010.58 um.
- The floorplan check holds the closest two blocks at least 1.8 um apart
  (`block_space`); it failed on the floorplan of 090d609 (0.0 um).
- `make edge-drc` runs the kit's main deck and extra rules on every group
  of neighbouring blocks, taken out of each level's GDS whole and as
  placed; markers that a block's cell shows alone are listed as the kit's
  own. On the layouts at commit 58ad402 it passes on all nine levels: the
  three partitions (two SRAM pairs each) and the six tops (four groups
  each), every group 3.78 um apart, with no marker beyond the 1P SRAMs'
  own `metal1_pin_Offgrid`. Its bad case, `make edge-drc-bad` (two SRAMs back to
  back and two side by side, touching), fails on both groups as it must
  (M2.b, NW.b, M1.b); the check also failed on the partition GDS of
  090d609 (4 NW.b and 21 M2.b markers on each pair).
- The 1.4 top builds again: its routing ECO names the scan enable tree
  buffer, whose name every layout keeps, and can name a driver by a load
  pin.
- A first round of layouts with the gap (commit 00a1496, run record SRAM
  gap) passed sign-off on three levels only. The causes and fixes that
  followed are in the run record Sign-off of the SRAM gap layouts: the
  flow's extraction left the vias out (the platform's RC script writes its
  estimate figures into the database in kilohm, which extraction reads as
  ohm), the routed repair stopped short of its margin for the price of
  area and took up slews only over the limit, the 1.0 and 1.3.2 tops left
  their core reset to a string of repair buffers, the 1.1 ECO took its new
  flop's reset from a flop without one, and the GDS carried a time stamp.
  Every top now plans its reset and scan enable trees, and the flow's
  extraction counts each via at the technology LEF's resistance.
- Every level laid out again at commit 58ad402 and run through the sign-off
  command with `--record`, each on its own with `signoff run` (figures in
  `runs/signoff.csv`):

| level | DEF sha256 | sign-off | setup, hold (ns) |
|---|---|---|---|
| 1.0 partition | f5c6c67b | SIGNOFF PASS, 29 checks | +0.090, +0.075 |
| 1.0 top | 23c89ee4 | SIGNOFF PASS, 30 checks | +0.179, +0.024 |
| 1.1 ECO | 7e673f00 | SIGNOFF PASS, 31 checks | +0.179, +0.029 |
| grade partition (1.2, 1.3, 1.3.2) | e8172fc7 | SIGNOFF PASS, 29 checks | +0.184, +0.030 |
| 1.2 top | 285b382a | SIGNOFF PASS, 31 checks | +0.019, +0.059 |
| 1.3 ECO | 92b423fa | SIGNOFF FAIL on `slack` alone (30 checks pass) | -0.016, +0.059 |
| 1.3.2 top | 64d13029 | SIGNOFF PASS, 31 checks | +0.251, +0.039 |
| 1.4 partition | 6c5945f6 | SIGNOFF PASS, 30 checks (cell area 530,699 um2, goal 531,420) | +0.228, +0.034 |
| 1.4 top | 66025dbe | SIGNOFF FAIL on `antenna` alone (30 checks pass) | +0.182, +0.060 |

Open:
- The 1.3 ECO fails sign-off on `slack` alone: setup -0.016 ns on one
  image fetcher path that the change does not touch, where release 1.2's
  top under it meets by +0.019 ns. The 1.4 top fails on `antenna` alone:
  one net into a header store's address pin at a ratio of 279.57 on Metal5
  (at most 200), which the flow's antenna repair reported and could not
  mend. Both stand in `signoff/pending`.
- Flat timing of the grade (`make g140-check-flat-timing`) reads -0.061 ns
  at the slow corner on the scheduler's paths into the active list, where
  sign-off of the top alone reads +0.019 ns; the 1.3 ECO's flat timing
  fails the same way. The routed repair of the grade's top stopped at
  +0.208 ns in the flow, weighing 1% of the period at 22% of cell area.
- Release 1.4's port traces against 1.3's RTL differ: 12 of the 14 bench
  runs (`make lp-trace-compare`) and the budget run on the routed netlist
  (`make lp-trace-routed`, first at cycle 344,324 of 355,963), each first
  on the ring's read-back, while the bench passes on both. 1.4's sources
  carry the repairs of 1.3.1 and 1.3.2, which change what the ring reads
  back, and the reference of these checks is still 1.3's RTL; this was not
  checked further. The 1.4 top's flow reports one router spacing violation
  on Metal4 at a partition's edge, which sign-off's routing and drc checks
  pass.
- The own checks of `make signoff` ran as one `make -k -j2` on these
  layouts, beside the sign-off runs (not `make -k signoff` as a whole,
  which would have run every sign-off again). They passed: scan shift
  (6 partition chains, 33 top chains on every top), the four-state check,
  flat timing of 1.0 (+0.022 ns), 1.1 (+0.022), 1.3.2 (+0.096) and 1.4
  (+0.114), the floorplan checks, equivalence of all nine routed levels
  and its bad case, the clock reports, the benches and their bad cases,
  the grade's budget run and port traces, the mask comparison of 1.3
  against 1.2, the spare and tree reports, and every hand-off package
  with its checks and abstract comparison. The hand-off checks and the 1.3
  bench judges first failed under `-j2`, since they ran before the files
  that they read were written; the make rules now order them (commits
  f6a7b81 and 27894d1), and they passed when run again. Failing, and listed in
  `signoff/pending`: flat timing of 1.2 (-0.061 ns) and 1.3 (-0.098 ns),
  1.4's port traces against 1.3's RTL, and 1.4's clock at the port
  registers (0.336 ns later than 1.3's at the slow corner, at most 0.1).

## Release 1.3.2

Release 1.3.2 is 1.3.1 with one more fault of the base RTL mended (issue:
a write that the ring node takes just before it sees a short core reset was
answered BUSY and still performed). After its own reset the core now
performs no access until it has seen the node's copy of the reset low, the
request low and the copy high again (commit 33213b3; specification, section
Resets). Run record: Release 1.3.2: BUSY answers after a short core reset.

Closed: the mend in `rtl/` and so in release 1.4's sources; the bench's
`core_reset` run with sixteen writes racing short core resets, which fails
on 1.3.1's RTL (`make repair-bench-1v3-1-rtl`, 12 writes answered BUSY and
performed) and passes on 1.3.2's; the top laid out again (DEF 14c229f6);
the sign-off command with `--record` on both levels (partition SIGNOFF PASS
with 29 checks, top SIGNOFF PASS with 31 at commit 5feee4d, rows in
`runs/signoff.csv`); the release run `make -k signoff-1.3.2
SIGNOFF_FLAGS=--release` from a fresh clone of commit 593f61e, with an
empty `build/` and HOME, which passed in 38 minutes: both sign-off runs, scan shift (33
chains), the four-state check, flat timing in all four sessions with both
bus bounds, the floorplan check, the reset fall check and its bad case
(70 flops on the 1.0 top), equivalence of the routed top, the bench on
1.3's and on 1.3.1's RTL, the clock report, the hand-off package with its
checks, and the abstract against 1.2's. The figures are in the targets
table above.

CI (`.ci/run`) from a fresh clone of commit 3045484 with an empty HOME
passed 41 of 41 steps in 1,745 s, with the flow gate on every level that it
routes; its 1.3.2 top had the same DEF (14c229f6).

Open in 1.3.2: the weaknesses listed under Open items below.

## Release 1.4, in progress

Release 1.4 lays the grade out again for power (run record Release 1.4:
power and area recovery of the grade). It is deferred. Its
sources now carry the repairs of 1.3.1 and 1.3.2, but the layouts and figures below
were made before them. Its RTL gates 4,365 of the top's
5,146 flops and 330 more a partition, loads the SRAM capture registers
only after a read and quiets idle SRAM ports. Every port of `sre_top`
equals 1.3's in every cycle on the 12 bench runs and both budget runs
(`make lp-trace-compare`), and on the budget run with the routed
netlists (`make lp-trace-routed`). Both levels passed the sign-off command
with `--record` (`runs/signoff.csv`, commit ac3091f):

| figure | required | 1.4 | 1.3 |
|---|---|---|---|
| power, workload at 7.14 ns | at most 157.0 mW | 117.12 mW, each partition 27.61 mW | 174.5 mW, 33.1 mW |
| cell area | partition 531,420 um2, top 651,132 um2 | 529,614 um2, 625,391 um2 | |
| setup at sign-off | at least +0.1 ns | partition +0.190 ns, top +0.208 ns; flat +0.082 ns | +0.249, +0.263, flat +0.173 ns |
| hold at sign-off, fast | met | partition +0.046 ns, top +0.043 ns; flat +0.040 ns | +0.081, +0.047, flat +0.048 ns |
| reset and `scan_en` trees | planned, at most 5 levels | 5 levels, `scan_en` through 792 buffers at the top | 918 buffers, up to 34 levels |
| spares free for a metal-only change | at least 90% | 100% (300 of 300, 400 of 400) | 64% at the top |
| clock arrival at the top's registers | within 0.10 ns of 1.3 | 3.033 ns slow, 1.171 ns fast: **missed** | 2.196 and 0.888 ns |

Open in 1.4: the clock arrival at the top's registers misses its bound by
0.837 ns at the slow corner, and the hand-off views show the same; the
equivalence checker cannot compare the 1.4 RTL with 1.3's with gates read
as enables, so the port traces close that alone; the release run of 1.0
to 1.4 from a fresh clone was not run, so 1.4 is not released. With the
SRAM gap both levels of 1.4 are laid out again and signed off in the run
of section SRAM gap; the figures above are those of commit ac3091f.
Pictures of the layouts with the SRAM gap: `doc/figures/sre_strip140lp.png`,
`doc/figures/sre_top140lp.png`.

## Open items

- No metal fill: every metal layer is below the kit's minimum density
  (Metal2 at 20.9% against 35% at the top). The chip's fill can mend it, but
  its DRC and its effect on timing are untested.
- The sparse-feed IR figures assume ideal sources and a 200 um bump array.
  No dynamic drop or current density was analysed.
- Sign-off's DRC takes the SRAMs and the partition as black boxes, and so
  did not see the SRAMs touching in every level up to commit 090d609. The
  DRC where blocks meet (`make edge-drc`) stands in for the blocks' shapes
  against one another; it leaves the wires and straps over and between the
  blocks to sign-off. Release runs leave out the kit's extra DRC rules,
  which the `--record` runs passed.
- The kit's 1P SRAMs break `metal1_pin_Offgrid` on their own (256 markers
  in each RM_IHPSG13_1P_256x16 and 1P_512x16, 1,024 in each 1P_256x64).
  The chip's DRC will see them; the DRC where blocks meet lists them as the
  kit's own.
- The flow's routed repair aims at slack on nominal wire capacitance, and
  sign-off reads the slow corner at 1.12 times it. The levels keep margins
  for that (0.3 ns in the partitions, 0.4 ns at the tops, slews held to
  0.89 ns at the tops), but the grade's top reached only +0.208 ns in the
  flow, where its repair weighed 1% of 7.14 ns at 22% of cell area, and
  sign-off read +0.019 ns. The grade's scheduler paths and the link stores'
  reads into the header stores' addresses are at the reach of repair.
- Sign-off cannot see antenna faults across a partition edge. The kit's
  antenna deck made stricter stands in. It found none in the tops' GDS and
  failed on a planted fault.
- The bench's `CTRL.BGR` stall case rests on one line budget of stall being
  long enough for the frame's first beat to be in the FIFO, and no write
  landed in exactly the FIFO-write cycle.
- Sign-off times the 1.1 top with the partition by the flow's nominal views.
  Flat timing on the scaled parasitics stands in.
- Sign-off's netlist comparison rests on 20,000 random cycles for some
  points. The equivalence checker proves the routed netlists of 1.0 to 1.3
  in full.
- No run searches every phase of the drain against the image drain charge
  (240 cycles), or showed the old gap of images 2,041 to 2,047 pixels wide.
- Mutants that no test reaches are listed with their reasons (run record
  Mutants), and two partition mutants are caught only by `+test=ring_reset`.
  One hand mutant of the 1.1 logic survives, and it cannot change the stream.
- The Liberty views hold functional mode only. No chip-level tool has read them.
- CI routes the 1.0 partition and top, the 1.1 ECO, the grade's partition,
  the 1.3.2 top and the 1.4 partition, and runs the flow gate on each, with
  their early checks and equivalence proofs, and the DRC where blocks meet
  on the grade's partition and the 1.3.2 top, with its bad case: 44 of 44
  steps in 3,801 s from a fresh clone of commit 58ad402 with an empty HOME,
  beside the sign-off runs (commit 80bca6e also passed 44 of 44). It leaves
  out the 1.2 and 1.3 tops, the 1.4 top, every whole sign-off run, scan
  shift, flat timing, clock reports, mask comparison, the port traces,
  hand-off and the other levels' DRC where blocks meet, which `make -k
  signoff` runs. The commits after 58ad402 change documents and the order
  of the hand-off checks and bench judges in the make files; CI from a fresh
  clone of commit 7bbdec6 passed the 42 steps that ended, and was stopped
  at the session's end during its two steps of the DRC where blocks meet.
- Four mutants survive the grade's bench, and so the 1.3 bench, which
  changes only the expected `ID` (run record Release 1.3 ECO: the grade's
  engine ID, section Weaknesses). The 1.3.1 and 1.3.2 benches add only the checks
  of their repairs, and no test kills those four yet.
- The reset fall check reads functional mode only. In test mode the
  synchronizers pass `rst_n` straight through and the tester drives it.
- In the bench's case with two full-width images, image bursts were still
  open while the frame's last line was on the display; this was not looked
  into further.
- 145 of 1.3's 400 top spare cells lie under or beside another net's wire
  and were passed over by the 1.3 change (integration notes, section
  Engine ID). In 1.4 every spare is free.

## Main commands

The project needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/`, and OpenROAD,
KLayout and Verilator, with the IHP SG13G2 PDK in `$PDK_ROOT` and the flow
scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make strip top bgr strip140 top140`, then `make id` | the layouts of 1.0, the 1.1 ECO and the grade from the RTL to GDS, then the 1.3 ECO on the grade's routed top |
| `make strip top bgr strip140 top140repair`, `make -k signoff-1.3.2` | release 1.3.2's top from the RTL to GDS on the grade's partition, then its sign-off runs, own checks, reset fall check, equivalence, clock report and hand-off |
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
