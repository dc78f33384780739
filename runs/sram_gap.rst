SRAM gap: the kit's rules where two SRAMs touch
================================================

Every level's GDS broke the kit's rules NW.b and M2.b where two SRAMs
touched, and ``make signoff`` stopped on the 1.4 top's routing ECO. This
record gives the cause, the fix, the checks added, and the layouts and
sign-off runs that followed.

What was found
--------------

The kit's main deck (``ihp-sg13g2.drc``) run on the final GDS of every
level, 1.0 to 1.4, marked NW.b (NWell space or notch, 0.62 um) and M2.b
(Metal2 space, 0.21 um). In the partition the markers lay on the line
y = 246.59 um, at x = 0.39, 416.89 and 1,253.03 um among others; in the
tops the same places offset by the partition's origin, and in the strip at
y = 3,730.81 um. ``make signoff`` from a clean checkout of commit 090d609
also stopped with exit status 2: ``eco: cannot resize load_slew18395 to
sg13g2_buf_8`` in the 1.4 top's routing ECO.

Cause
-----

The partition placed each pair of line-buffer SRAMs back to back with no
space between them: lanes 2 and 3 at R0 with their top edges at
y = 246.59 um, and lanes 0 and 1 mirrored (MX) on top of them. The top
placed its header, staging and bucket/link pairs the same way, and the two
bucket and the two link SRAMs also side by side. The line y = 3,730.81 um is
the edge between the two staging SRAMs.

The kit's SRAM layouts draw up to their outline. Read from their GDS
(RM_IHPSG13_2P_256x32_c2_bm_bist, and the 1P macros alike):

.. list-table::
   :header-rows: 1

   * - layer
     - space to the long (top) edge
     - space to the short edges
   * - NWell
     - 0
     - 0
   * - Metal1
     - 0.285 to 0.29 um
     - 0.06 um (1P)
   * - Metal2
     - 0.025 to 0.03 um
     - 0.105 um (1P), 0.31 um (2P)
   * - Metal3
     - 0.245 to 0.76 um
     - 0
   * - Metal4
     - 0
     - 4.26 um (1P), 6.145 um (2P)

Two such edges facing each other leave 0.06 um of Metal2 space, against
0.21 um, and NWell notches narrower than 0.62 um. Side by side, the 1P
macros leave 0.12 um of Metal1 space, against 0.18 um (M1.b).

Sign-off's DRC takes the kit's SRAMs and the partition as black boxes: it
compares their pins and checks the spacing of the level's own shapes to
their metal, but not one block's drawn shapes against another's. So the
sign-off runs of every release passed with the SRAMs touching.

The 1.4 top's routing ECO resized three drivers by instance name. Two were
repair buffers of the 1.4 layout from before the repairs of the base RTL,
which no later layout has.

Fix
---

- Partition: the two SRAM rows stand one row height (3.78 um) apart
  (``sram_gap`` in ``flow/strip/settings.tcl``). The gap is more than the
  widest rule between the shapes that the SRAMs draw at their edges, NW.b1
  (1.8 um of PWell between wells of different nets), and keeps the upper
  row on the same track phase. The floorplan counts the gap in the
  keep-out (424,447 um2, from 419,059). The partition keeps the outline
  frozen with the RTL (1,669.92 x 699.30 um), now set as a fixed outline
  for the base partition as for the grade; its starting utilization is
  62.3% (61.9% before).
- Top: back-to-back pairs stand 3.78 um apart and side-by-side SRAMs eight
  sites (3.84 um) apart (``sram_gap``, ``sram_gap_x`` in
  ``flow/top/settings.tcl``). The east column grows by 7.56 um, within the
  strip's height.
- The new partition views moved the 1.0 top's synthesized cell area to
  538,574 um2, just over what fits the released strip height, so the 1.0
  top came out one row taller (4,014.36 um). Its TopMetal2 strap at
  y = 4,010 um then had no room in the grade's outline, and the grade's
  power grid stage stopped on it. Every top now keeps the released outline
  of 1.0 and 1.1, 1,729.92 x 4,010.58 um.
- ``copy_supply_pins`` trims the grade's TopMetal2 straps to release 1.1's
  strap ends. With the new partitions two VDD ends moved (y = 6 and 750 um),
  and two TopMetal1 stubs drawn only for the removed vias were left joined
  to nothing (PSM-0069 in the grid's connectivity check). Such a stub now
  goes with its via, when it has no other via up and reaches no Metal5
  beyond its own outline.
- The 1.4 routing ECO names the planned ``scan_en`` tree buffer, whose
  name every layout keeps, and takes other drivers as
  ``load:INSTANCE/PIN``.
- ``eco/id_start.sha256`` holds release 1.2's DEFs as now laid out, so
  that the 1.3 ECO starts from them.

Checks added
------------

- ``scripts/check_floorplan.tcl``, ``block_space``: the closest two blocks
  at least 1.8 um apart. It runs in every floorplan check, in CI too. On
  the partition's floorplan of commit 090d609 it failed (0.0 um between
  lanes 0 and 2); on the new floorplans it passes (3.78 um).
- ``make edge-drc`` (``scripts/edge_drc.mk``, ``scripts/macro_edge_drc.py``):
  from each level's GDS, every group of blocks within 20 um of one another
  is taken out whole and as placed, and the kit's runner ``run_drc.py`` runs
  its main deck and its extra rules (``sg13g2_maximal.drc``) on each group,
  density left out. Wires and supply straps are not taken, since sign-off
  checks them against the blocks' metal and a cut through them breaks
  rules that the layout keeps (a first version that clipped the whole GDS
  to a window marked several hundred width, area and via faults at the
  window's edge). Each block's cell is also run alone at R0, and a marker
  inside a block's cells that its cell alone shows at the same place and by
  the same rule is listed as the kit's own and passes. Each block gets a
  copy of its cell tree of its own: with one tree shared by an R0 and an MX
  SRAM, the runner's hierarchical mode marked M2.c1 in the mirrored SRAM's
  row decoder, which neither orientation shows alone.
- ``make edge-drc-bad`` builds the bad case (``tests/cases/blocks_abutted.py``):
  two RM_IHPSG13_2P_256x32_c2_bm_bist back to back and two
  RM_IHPSG13_1P_256x16_c2_bm_bist side by side, touching. Both groups must
  fail. They did: 42 M2.b and 4 NW.b markers on the pair, 202 M1.b on the
  side-by-side pair. The check also failed on the partition GDS of commit
  090d609 (both SRAM pairs: 4 NW.b and 21 M2.b markers each).
- The kit's 1P SRAMs break ``metal1_pin_Offgrid`` on their own: 256
  markers in each RM_IHPSG13_1P_256x16 and RM_IHPSG13_1P_512x16, and 1,024
  in each RM_IHPSG13_1P_256x64, on Metal1 pin shapes off the 5 nm grid. The
  two-port SRAMs show nothing alone, density aside. The chip's DRC will see
  these markers in the kit's macros.

First sign-off round
--------------------

``make -k signoff SIGNOFF_FLAGS=--record`` at commit 9acadbb signed off the
1.0 partition (SIGNOFF PASS, 29 checks: setup +0.288 ns, hold +0.070 ns,
529,632 um2, against +0.154, +0.023 ns and 530,538 um2 before the gap).
The 1.0 top failed two checks, and the run was stopped there:

- ``electrical``: two pins over the 1.0 ns slew limit at the slow corner,
  ``load_slew18541/A`` (1.028 ns) and ``_32904_/B1`` (1.021 ns), both on
  nets from the I/O band past the header SRAM column. The flow's own
  extraction of the routed top put them at 0.87 and 0.90 ns, over the
  0.80 ns that its repair aims for (a fifth of the limit in hand), because
  that repair works on estimated wires. Eight pins were over 0.80 ns.
- ``drc``: pSD.b at (19.96, 743.56) um, the one empty site between a side
  row and the channel rows between P3 and P2, with a buffer beside it:
  the fault that release 1.4 had mended by letting the channel rows reach
  the side rows.

Fixes, for every top: the channel rows reach the side rows
(``channel_rows_abut`` in ``flow/top/settings.tcl``, before only in 1.4's
settings). For the slews, a first try added a guard to the routing ECO:
extract the routed top and resize, one drive strength up, the driver of
every pin over 0.80 ns. With the flow's extraction it resized five buffers
(0.81 to 0.92 ns), and sign-off (``--only electrical,drc``) then read six
pins over the limit, up to 1.32 ns at ``rebuffer7594/A``, where the flow's
extraction read 0.74 ns, and 1.22 ns at ``input5999/A`` (0.31 ns): a net of
1,200 um on Metal5 in the logic channel between the header pairs, with some
twenty Metal4 jogs. Both extractions gave that net 0.40 pF, but the flow
1,191 ohm and sign-off 2,423 ohm. The platform's RC script (``setRC.tcl``)
sets every cut layer to a tenth of the technology LEF's resistance (2 ohm
a cut on Via1 to Via4, 0.4 on TopVia1, 0.22 on TopVia2, against 20, 4 and
2.2, which sign-off takes). With the LEF's values the guard read those pins
at 1.17 and 1.08 ns and resized 13 drivers, but its rerouting sent
``scan_out[4]`` 1.3 mm round by TopMetal1 and TopMetal2, and sign-off then
read 19 pins over, up to 2.27 ns. The guard was dropped. A second try gave
every top stage the LEF's cut resistances after the platform's script
(commit c62ce98, ``flow/top/rc.tcl``), so that placement, repair and the
final extraction see the vias as sign-off does.

With that alone, sign-off still read ten pins over on the 1.0 top, up to
2.32 ns on ``scan_out[19]`` (361 fF on its driver, against 300). Its route
had 16 segments after detailed routing and 128 after the routing ECO. The
ECO routes again every net that has Metal1 beside a block (306 nets on
this top), and the router moved other nets on the way; these went round
the header stores by TopMetal1 and TopMetal2. Release 1.2 had met the same
at the north-west corner and put the Metal1 bands in before global routing
for the grade; every top now does (``early_metal1_bands`` in
``flow/top/settings.tcl``). With both, sign-off's electrical check passed
on the 1.0 top and the 1.1 ECO. But the 1.2 top then missed setup at
sign-off by 0.313 ns and 1.4's by 0.268 ns, both from a link SRAM's read
capture across the strip to a header store's address (flow: -0.130 and
-0.081 ns), where release 1.2 had met +0.263 ns with the platform's
values. The LEF's cut resistances were taken out again, and the tops laid
out once more with the channel rows, the early Metal1 bands and the
grade's planned trees.

The 1.2 top also missed timing in the layout with the channel rows: the
core reset's recovery into the image fetcher by 0.905 ns at the slow
corner, through 35 repair buffers. The grade's tops (1.2, and so the 1.3
ECO, and 1.4) now plan the trees of the core reset, the ring reset and scan
enable from the placed loads, as release 1.4 did (``planned_trees`` in
``flow/top/grade_140.tcl``). With them the 1.3.2 top missed setup by
0.933 ns in the flow, on a link SRAM's read capture across the strip to a
header store's address, through a ``sg13g2_buf_1`` and an ``a21o_2`` that
each drove a long wire for about 0.5 ns; without them it had met in two
layouts with the gap (+0.254 and +0.395 ns in the flow). Release 1.3.2
keeps its nets as timing repair leaves them, as released
(``flow/top/grade_140repair.tcl``).

A last try brought the slew guard back on its own, at 0.85 ns with the
LEF's cut resistances: on the 1.0 top it resized one driver, the one whose
load sign-off read at 1.176 ns, but its rerouting left six other pins over
the limit, up to 1.546 ns. The routing ECO's rerouting is not to be trusted
in the crowded north-west corner, and the guard was taken out; the 1.0 top
and the 1.1 ECO keep one pin over the slew limit (below).

The early clock taps of the grade (``flow/common/early_clock.tcl``) put two
SRAM clock buffers on one leaf of the 1.4 top's tree, nine loads against
the kit's fanout limit of eight. A tap now never takes a net past the
limit.

Layouts and sign-off
--------------------

All levels as laid out at commit 00a1496 (flow figures from each level's
``timing.csv``, final stage; rows ``sram_gap`` in ``runs/runs.csv``), each
then run through ``signoff run ... --record`` on its own, up to three side
by side (figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - level
     - DEF sha256
     - flow setup, hold (ns)
     - sign-off
   * - 1.0 partition ``strip``
     - dafa834d
     - +0.478, +0.071
     - SIGNOFF PASS, 29 checks: setup +0.288, hold +0.070 ns, 529,632 um2, 30.0 mW
   * - 1.0 top ``top``
     - 70d4fb02
     - +0.272, +0.075
     - SIGNOFF FAIL on ``electrical`` alone: ``rebuffer6198/A`` at 1.176 ns of slew (at most 1.0); setup +0.064, hold +0.064 ns, drc and lvs pass
   * - 1.1 ECO ``bgr``
     - 0a406e6d
     - +0.270, +0.074
     - SIGNOFF FAIL on ``electrical`` (the 1.0 top's pin, 1.176 ns), ``clocks`` (clock slew at the typical corner up to 158.55 ps against 150 ps at the ECO's flop ``u_disp_out.frame_bgr`` and 7 more pins), ``equiv`` and ``rtl`` (``u_disp_out.frame_bgr``: next state and reset differ from the synthesized netlist and from the RTL); setup +0.063, hold +0.064 ns, drc passes
   * - grade partition ``strip140``
     - 1980d589
     - +0.333, +0.062
     - SIGNOFF PASS, 29 checks: setup +0.219, hold +0.045 ns, 531,692 um2
   * - 1.2 top ``top140``
     - c5e74131
     - +0.347, +0.086
     - SIGNOFF PASS, 31 checks: setup +0.261, hold +0.055 ns, 655,283 um2, 177.5 mW
   * - 1.3 ECO ``top140id``
     - 52c03c63
     - -0.079, +0.086
     - SIGNOFF FAIL on ``slack`` (setup -0.517 ns, ``u_ring_node.held_addr[7]`` to ``u_regs.access_rdata[0]``, one endpoint) and ``electrical`` (four pins, up to 1.171 ns at the spare ``spare_34_6/A1``) alone; the other 29 checks pass, drc among them
   * - 1.3.2 top ``top140repair``
     - 374124dd
     - +0.396, +0.060
     - SIGNOFF FAIL on ``electrical`` alone: ``load_slew17531/A`` at 1.05 ns of slew; setup +0.114, hold +0.038 ns, 650,361 um2, 179.1 mW, drc and lvs pass
   * - 1.4 partition ``strip140lp``
     - d18ea5bb
     - +0.326, +0.074
     - SIGNOFF FAIL on ``goals`` alone: cell area 531,640 um2 against 531,420; setup +0.231, hold +0.066 ns
   * - 1.4 top ``top140lp``
     - d9eff977
     - +0.265, +0.083
     - SIGNOFF FAIL on ``electrical`` (one pin, ``load_slew17031/A`` at 1.036 ns) and ``levels`` (its partition's verdict is FAIL, on the cell area goal) alone; setup +0.119, hold +0.060 ns, 618,857 um2, 117.5 mW, goals and drc pass

Both failing slews lie at the end of a net along the logic channel between
the two header pairs at the west edge, the kind of net on which the
platform's cut resistances leave the flow's reading far under sign-off's.
The ECO stages of 1.1 and 1.3 were written for the layouts as released,
and replayed on the new ones they fail. The 1.1 ECO gives its new flop
``u_disp_out.frame_bgr`` the clock, reset and scan enable of the nearest
scan flop on the same clock with room on those nets
(``chain_neighbour`` in ``eco/procs.tcl``), which checks the clock but not
the reset. On the new 1.0 top that flop is
``u_loader.g_bank[0].u_bucket_head.rdata[6]``, which has no reset, so
``frame_bgr`` takes its tied-off reset pin in place of the core reset. The
equivalence checker names it (``make equivalence-bgr``: NOT-EQUIVALENT,
"u_disp_out.frame_bgr ... net at its clear, should be the complement of
the golden's core_rst_n"), and CI's step ``equivalence-bgr`` fails on it.
A mend of the ECO would change the 1.1 top's DEF, which every grade top
reads for its pins, and so every grade top's layout; it was not made. The 1.3 ECO's spares for the engine ID lie further
from its path than on the released 1.2 top (flow -0.079 ns, sign-off
-0.517 ns).

The floorplan check passed on every level (``block_space`` 3.78 um). The
DRC where blocks meet passed on the three partitions (two groups each,
3.78 um apart, no marker) and on the 1.3.2 top (four groups, 3.78 um
apart, no marker, and 5,120 markers of the 1P SRAMs' own); on the other
tops of these layouts it had not finished when this record was written. On an earlier layout of the 1.0 top (with the
same SRAM placement) it passed on all four groups, with the 1P SRAMs'
``metal1_pin_Offgrid`` markers listed as the kit's own.

Not run on these layouts: ``make -k signoff`` as a whole, and with it scan
shift, the four-state check, flat timing, equivalence, the clock reports,
the hand-off packages and abstracts, the mask comparison of 1.3 against 1.2
and the port traces of 1.4; release runs and CI from a fresh clone.
