Release 1.3 ECO: the grade's engine ID
======================================

Release 1.3 makes the 140 MHz grade read ``ID`` = 0x53524502 (specification,
section Engine ID), so that firmware can tell it from the 125 MHz engine. The
grade's base layers are taken as committed to masks, so we made the change
in metal alone on release 1.2's routed top, from the spare cells that 1.2
placed for this. The partition does not change. The grade's sources, its
layouts and release 1.2's sign-off are untouched: ``eco/id_rtl.patch`` and
``eco/id_bench.patch`` are applied to a copy in ``build/g140id/src``
(``make id-src``), and the layout change is one scripted stage
(``eco/id_edit.tcl`` and ``eco/id_load.tcl``, ``make id-eco``) that writes
into ``build/top140id``. The top's own final stage then writes the
database, netlist, parasitics and reports (``make id``).

Order of the work
-----------------

The specification's section Engine ID came first. The bench patch was
written from it alone, changing only the bench's expected ``ID``, and
committed before the RTL patch and the stage. The sign-off configuration
``sre_top_140_id`` with its goals was committed before the stage ever ran.

==========================  ========================================================
commit                      what
==========================  ========================================================
d504270                     specification, section Engine ID
32b9b46                     ``signoff/sre_top_140_id.toml`` with its goals
74d2bef                     ``eco/id_bench.patch``
055cefc                     ``eco/id_rtl.patch``
e52f025                     the ECO stage
==========================  ========================================================

The start
---------

The stage first computes the sha256 of ``build/top140/final.def`` and
``build/strip140/final.def`` and stops unless they are the checksums in
``eco/id_start.sha256``, which ``make id-start-sums`` wrote from the final
DEFs of release 1.2's release run (fba1284):

.. code-block:: text

   c9d659ebc3f0f97b0f8e47c139d80b685dbf57292fd530db34165e2e933919b7  top
   7e6344d91d48cd75da0980d42dd9032b6c8a21987ca8fe1a9ebcf545d450ddf8  partition

``make id-start-bad`` adds one space to the DESIGN line of a copy of the
top's DEF and runs the stage on it, which stops before reading anything::

   eco: .../id_start_bad/final.def is not release 1.2's top database
   (sha256 38ad3d88..., recorded c9d659eb...)

The logic
---------

In the routed netlist the ``ID`` constant, the zero answer of a write and
the hold outside ``perform`` are all folded into the D inputs of
``access_rdata``, so the change sits there. With ``sel`` = ``perform`` and
not ``access_write`` and ``access_index`` == ``INDEX_ID`` (all six bits
zero), bit 0 becomes D0 and not ``sel``, and bit 1 becomes D1 or ``sel``.
``perform`` is ``armed`` and the synchronized request and not
``access_ack``, as in the RTL, ``access_write`` is the ring node's
``held_write`` and ``access_index`` is ``held_addr[7:2]``. The stage finds
each register by the name that synthesis gave it.

.. code-block:: text

   idle        = nor2(request_sync.q, access_ack)
   perform_n   = nand2(idle, armed)
   read_high   = nor2(perform_n, held_addr[7])
   low_a       = nor2(held_write, held_addr[2])
   low_b       = nor2(held_addr[3], held_addr[4])
   any_low     = nand2(low_a, low_b)
   bit5_n      = inv(held_addr[5])
   bit6_n      = inv(held_addr[6])
   any_middle  = nand2(bit5_n, bit6_n)
   no_index    = nor2(any_low, any_middle)
   id_read_n   = nand2(read_high, no_index)             not sel
   id_bit0     = mux2(A0 id_read_n, A1 D0, S id_read_n)   D0 and not sel
   id_bit1     = mux2(A0 no_index, A1 D1, S id_read_n)    D1 or sel

The multiplexer of bit 0 takes its own select as the other data input, so
it is an AND. That of bit 1 takes ``no_index``, which is high whenever
``sel`` is, so it is an OR. Two spare buffers carry ``no_index`` and
``id_read_n`` over the 500 um to bit 1's multiplexer.

The spares
----------

Each gate in turn takes the free spare of its kind nearest to the middle of
the points that it connects and that are placed already: the two
multiplexers go beside their flops first, and the rest follow from the
registers that they read. A spare with another net's Metal2 wire over one
of its pins, or Metal1 wire within 0.3 um of one, is passed over (145 of the
400 spares at the top; see What failed on the way). Nothing is chosen by a
list of coordinates. The query gave:

=============  ===================  ==========  ========  ===================  ============
gate           cell                 spare       island    place (um)           from target
=============  ===================  ==========  ========  ===================  ============
id_bit0        ``sg13g2_mux2_1``    spare_36_6  36        1077.1, 4004.9       79 um
id_bit1        ``sg13g2_mux2_1``    spare_29_6  29        923.0, 3717.6        192 um
idle           ``sg13g2_nor2_1``    spare_39_5  39        1493.8, 4004.9       74 um
perform_n      ``sg13g2_nand2_1``   spare_39_2  39        1484.2, 4001.1       59 um
read_high      ``sg13g2_nor2_1``    spare_39_4  39        1485.1, 3997.4       59 um
low_a          ``sg13g2_nor2_1``    spare_38_4  38        1339.2, 4004.9       59 um
low_b          ``sg13g2_nor2_1``    spare_38_5  38        1368.5, 3997.4       44 um
any_low        ``sg13g2_nand2_1``   spare_38_3  38        1336.3, 4001.1       18 um
bit5_n         ``sg13g2_inv_2``     spare_38_1  38        1334.9, 4004.9       95 um
bit6_n         ``sg13g2_inv_2``     spare_38_0  38        1341.1, 4004.9       53 um
any_middle     ``sg13g2_nand2_1``   spare_38_2  38        1336.8, 4004.9       1 um
no_index       ``sg13g2_nor2_1``    spare_37_4  37        1194.2, 4001.1       144 um
id_read_n      ``sg13g2_nand2_1``   spare_37_3  37        1190.4, 4001.1       62 um
no_index_far   ``sg13g2_buf_4``     spare_36_8  36        1070.4, 4004.9       157 um
id_read_far    ``sg13g2_buf_2``     spare_36_7  36        1073.5, 4004.9       162 um
=============  ===================  ==========  ========  ===================  ============

The flops ``access_rdata[0]`` and ``[1]`` stand at (1121, 3969) and
(1017, 3810), the ring node's held address at x = 1262 to 1372 and the
perform registers at x = 1481 to 1584, all near y = 3985. The distance is
from the middle of the gate's placed neighbours (``build/top140id/id_spares.csv``).
Fifteen of the top's 400 spare cells are used, in five islands; the
partition's spares are not touched.

Routing
-------

A net that only gains a load keeps its wire and is extended; a net that
loses a load (the two D nets and the tie nets that the spare inputs leave)
has its wire taken up and is routed again. The stage checks that no
touched net has wire on TopMetal1 or TopMetal2, and would stop otherwise;
none had. Every other net is then made special in the session, with its
shapes as they are, so that the router can neither move nor reroute it,
and the 34 touched nets are routed on Metal1 to Metal5, curing any antenna
fault with metal bridges only. ``eco/splice_routes.py`` carries only those
34 nets' wiring into the edited layout. The router ended with no
violation on the touched nets, in 2.3 s. The session's own final count of
1,214 is its reading of the held nets' shapes as special wires (spacing
and width rules that apply to regular wires), and does not exist in the
layout: the final stage's check of the real database found none.

=========================  ========  ==========================================================
net                        change    wire
=========================  ========  ==========================================================
15 ``eco_id_*``            new       Metal1 to Metal5
``_16593_`` (D0)           rerouted  from its driver to ``id_bit0``
``_16634_`` (D1)           rerouted  from its driver to ``id_bit1``
7 ``spare_low_*``          rerouted  29_8, 36_8, 37_0, 38_8, 39_0 and 39_8; 38_0 drives no
                                     input now and keeps no wire
``u_regs.armed``,          extended  old wire kept whole
``u_regs.u_request_sync.q``,
``u_ring_node.held_write``,
``held_addr[2]``, ``[5]``,
``[6]``, ``[7]``
``u_regs.access_ack``,     extended  old wire kept but for one 0.04 um Metal1 stub at one pin,
``held_addr[3]``, ``[4]``            which the new pin access replaces
=========================  ========  ==========================================================

Comparing the final DEF with 1.2's, the COMPONENTS, PINS, SPECIALNETS and
every section before NETS are identical, and exactly these 34 NETS entries
differ. Their wiring lies on Metal1 to Metal5 alone.

Results
-------

The final stage's checks on the ECO's database: router check 0 violations,
``check_wiring`` 0 faults, antenna 0 net and 0 pin violations, no slew or
load limit broken by a new net. Slack of the whole top is 1.2's:

============  =================  =================  =================  =================
              setup slow         hold fast          setup slow shift   hold fast shift
============  =================  =================  =================  =================
1.2           +0.383 ns          +0.067 ns          +0.871 ns          +0.067 ns
1.3           +0.383 ns          +0.067 ns          +0.871 ns          +0.067 ns
============  =================  =================  =================  =================

Paths into the two flops (``make id-paths``, each corner in a session of its
own with the top's scaled parasitics and the partition's view of that
corner). The ``ring_clk`` paths are bounded by one core period, like every
path of the handshake, and have no hold check:

=======  =====  ==========  ===============  =========  ===========================
corner   check  from        endpoint         slack      start
=======  =====  ==========  ===============  =========  ===========================
slow     setup  ring_clk    access_rdata[0]  +1.310 ns  ``held_addr[7]``
slow     setup  clk         access_rdata[0]  +0.779 ns  ``access_ack``
slow     hold   clk         access_rdata[0]  +1.173 ns  ``access_rdata[0]``
slow     setup  ring_clk    access_rdata[1]  +1.470 ns  ``held_addr[7]``
slow     setup  clk         access_rdata[1]  +1.332 ns  ``armed``
slow     hold   clk         access_rdata[1]  +1.637 ns  ``access_rdata[1]``
fast     setup  ring_clk    access_rdata[0]  +5.037 ns  ``held_addr[7]``
fast     setup  clk         access_rdata[0]  +4.653 ns  ``access_ack``
fast     hold   clk         access_rdata[0]  +0.412 ns  ``access_rdata[0]``
fast     setup  ring_clk    access_rdata[1]  +5.071 ns  ``held_addr[7]``
fast     setup  clk         access_rdata[1]  +4.860 ns  ``access_ack``
fast     hold   clk         access_rdata[1]  +0.560 ns  ``access_rdata[1]``
=======  =====  ==========  ===============  =========  ===========================

What failed on the way
----------------------

Seven runs of the stage, each judged at its routing and final reports:

1. The multiplexer of bit 0 in island 37 kept its ``A0`` on the tie net.
   The router left a Metal1 short between D0 and ``spare_low_37_8`` at the
   multiplexer after all 64 rounds. Bit 0's multiplexer now takes its own
   select as ``A0``, and no tie wire comes to it.
2. The router then shorted ``no_index`` to ``net6114``, whose Metal2 wire
   runs over that multiplexer's inputs. Its tie net had reached all three
   inputs by one Metal1 path, and three new nets could not all get in.
   Spares with another net's Metal2 over an input are now passed over.
3. That routed clean, but the two passes that let each gate move to its
   neighbours' final places drew bit 0's multiplexer to island 39, 370 um
   from its flop.
4. With the passes from the flops back, bit 1's multiplexer landed in
   island 35, where ``axi_araddr[21]``'s Metal1 came within spacing of its
   output pin. Outputs and Metal1 within 0.3 um now count too.
5. The next layout routed clean, but ``no_index`` and ``id_read_n`` ran
   550 um to island 29 from one ``nor2_1`` and one ``nand2_1``, with a slew
   of 1.61 and 1.19 ns against the limit of 1.0 ns. Two spare buffers now
   carry them.
6. With the buffers in the graph, the passes moved bit 1's multiplexer to
   island 39 again. The passes are gone: each gate is placed once, the
   multiplexers first.
7. The run above: clean.

Sign-off
--------

The first whole run of ``signoff run signoff/sre_top_140_id.toml --record``
(5,345 s) passed 28 checks, ``frozen`` and ``goals`` among them, and failed
``drc``, ``lvs`` and ``levels``. The partition's merged GDS had been written
again after its own sign-off run (the merge stamps the file with its time,
so the bytes differ), and ``levels`` found no passing run of the partition
on that GDS. DRC and LVS then read inside the partition instead of taking
it as a judged block: DRC reported 8,272 Metal2 spacing and 32 NWell
spacing faults, all inside the partitions' area and none near the change,
and LVS asked for the partition's own proof. The power it recorded, 42.2
mW, was the top's own logic without the partitions. None of these figures
was committed. The partition's sign-off was run again on its present GDS,
and then the top's.

The second whole run, on the partition's present GDS after its own run
passed (``sre_strip_140``: SIGNOFF PASS, 30 passed, 900 s), ended:

.. code-block:: text

   SIGNOFF PASS sre_top_140_id: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       10 of 10 items passed
   PASS  goals        7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed (the kit's extra rules included)
   PASS  gatesim      24 of 24 items passed

It took 1,459 s and wrote the top's 14 figures into ``runs/signoff.csv``:
setup slack +0.263 ns at the slow corner, hold +0.047 ns at the fast corner,
174.5 mW on the workload, 31,684 cells after synthesis, all as release
1.2's but the cell count of the patched RTL's synthesis (30,860 in 1.2),
which only the equivalence proof reads. ``crossings``, ``exceptions`` and
``constrained`` passed with the grade's constraints unchanged: the new
``ring_clk`` paths fall under the handshake's bound of one core period.

In the release run of commit aee56df (run record Release 1.3 from a clean
checkout) the 1.3 top ended in SIGNOFF PASS with the release bars, 32
passed, with ``record``, ``frozen``, ``goals`` and ``levels`` passing, and
its DEF was 49f427f2, as here.

``frozen``: ports, pins, pin order, outline, base layers (every cell of 1.2
in its place, fill and diodes too), the clock tree and the top-metal layers
unchanged. ``goals``: ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0, ``nets_rerouted`` 34 (at most 36).

Weaknesses
----------

- The spares' query is greedy. It gives a sound layout here, but it is not
  an optimum, and a different change could need its order adjusted.
- The router moved a 0.04 um Metal1 stub at one pin of three extended
  nets. The nets are counted as rerouted anyway.
- The four mutants that survive the grade's bench survive the 1.3 bench
  too, since the 1.3 bench changes only the expected ``ID``: a clock
  inverted at a link store's ``A_CLK``, ``clip_kind != BEAT_LINE_END``
  stuck at 1 in the span decoder, ``front_forward`` inverted in the span
  generator and ``state == CANDIDATE`` stuck at 1 in the scheduler. Tests
  that catch them belong in the next change of the bench, not in this one.
