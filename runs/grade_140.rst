The 140 MHz grade (release 1.2), state of the work
==================================================

This record holds what the grade's runs gave up to commit a123788 and the
commits after it that this record names. Release 1.2 is not made: the top
of the grade is not signed off, and the items under Open below are the
reason.

Trial: where 140 MHz fails
--------------------------

Both levels were synthesized and placed at 7.14 ns from release 1.1's RTL,
with scan flops, clock gates, OCV and uncertainty in, in the 1.1 outlines.
The path classes were read with ``scripts/path_classes.tcl`` (worst path of
each class, slow corner).

- Partition: no class failed at placement (+0.400 ns); the partition's RTL
  is therefore the 1.1 RTL unchanged.
- Top, at placement: SRAM read only, the image staging reads (-0.342 ns)
  and the bucket heads (-0.130 ns), in line with review fault G1.
- Top, at global route: header store inputs from the active list walk
  (-0.522 ns), staging reads (-0.435 ns), bucket heads (-0.114 ns), one
  register-to-register path in the image fetch (request address to the
  allocate pointer, -0.054 ns) and a header read (-0.007 ns). The corridor
  overflowed by 844 tracks near (388.8, 3614.4) um.
- Utilization at placement: partition 68.3%, top 54.0%, both under the
  ceiling of 75% that the floorplan check applies.

What fixed each class
---------------------

Each RTL change is in ``grade/rtl.patch``, applied to a copy of the 1.1
sources; ``rtl/`` keeps 1.1's content, so that 1.0 and 1.1 rebuild byte
for byte (strip cbf04fcb, top d86e257f and the 1.1 top 979c5b0b, sha256
prefixes of their final DEFs, rebuilt in this session).

=========================================  ==========================================  =====================
class and path                              fix                                          result
=========================================  ==========================================  =====================
walk to header address (-0.52 ns, grt)      active list read registered; the scheduler  path left the top 20
                                            walks on the registered position
header low read to header address           budget compared with and without the image   -0.43 ns gone
(-0.43 ns, final of an earlier run)         drain charge in parallel; the kind selects
loader state to first-beat capture enable   a register copy of ``state == FETCH``, with  -0.42 ns gone
(-0.42 ns, 4 ns of it wire)                 an assertion that it equals the state
staging and bucket-head reads (G1)          read clocks taken early: a buffer beside     see clock offsets
                                            each read clock pin, fed from the tree's
                                            own branch ahead of the pin
header read capture (0.6 ns of wire)        capture flops pulled beside the macro's     header read met
                                            output pins after placement
=========================================  ==========================================  =====================

No register was added on the span, stall or drain buses (review G5). The
locked bench passed 16 of 16 items on the grade's RTL at 7.14 ns
(``signoff run signoff/sre_top_140.toml --only bench``, this session), and
the equivalence checker proved both routed netlists of the grade equal to
its RTL (``make equivalence-strip140 equivalence-top140``, this session,
top netlist of the run below before any ECO).

SRAM clock offsets
------------------

Offsets asked for: staging macros' read clocks 0.75 ns early, bucket heads
0.4 ns early. The early clock step (``flow/common/early_clock.tcl``) wrote
the offsets it built (ns early against the mean register arrival, from the
tree as built): staging even 0.665, staging odd 0.944, bucket head 0
0.471, bucket head 1 0.315. The clock report (``make clock-report-top140``)
read, at the slow corner, bucket-head read offsets of -0.563 and -0.640 ns
against their capture registers, header stores within +-0.07 ns, insertion
delay 2.08 to 2.56 ns and skew 0.480 ns; it then failed, since four clock
drivers had no parasitics (the name fault below). The partition's report
(``make clock-report-strip140``) passed at both corners: insertion 0.427
to 0.528 ns, skew 0.101 ns, every SRAM port within 0.07 ns of its
registers.

Slack at each stage against 1.1 (flow, slow corner, setup WNS in ns)
--------------------------------------------------------------------

=========  ===========  ============  ========  ===========
stage      strip 1.1    strip grade   top 1.1   top grade
=========  ===========  ============  ========  ===========
place      +0.50        +0.400        +0.395    -0.465
cts        (n/a)        +0.347        +0.446    +0.399
grt        +0.23        +0.333        -0.306    +0.054
final      +0.34        +0.369        +0.455    +0.268
sign-off   +0.154       +0.249        +0.178    +0.032 (run failed)
=========  ===========  ============  ========  ===========

Hold at the fast corner, final: partition +0.090, top +0.085 ns.
Utilization at final: partition 70.98%, top 55.17%. Spare cells are
placed at both levels before the clock tree (about 1% of the cells, by
``flow/common/spares.tcl``).

Sign-off
--------

- ``signoff run signoff/sre_strip_140.toml --record -j 4`` (this session):
  SIGNOFF PASS sre_strip_140, 29 passed; setup +0.249 ns (at least 0.1 is
  asked, review G7), hold +0.081 ns, power 33.1 mW, 24,139 cells after
  synthesis. Its figures are in ``runs/signoff.csv``.
- ``signoff run signoff/sre_top_140.toml --record -j 10`` (this session,
  top built at commit e5261d8 with the flow's eco stage of 1.1): SIGNOFF
  FAIL. 21 groups passed, among them slack (setup +0.032, hold +0.060),
  levels, goals, drc, lvs, bench, coverage and mutants. Failed:

  - gatesim, equiv, rtl, structure, crossings, frozen, power, ir: the
    netlist could not be read, since the early clock step names each of
    its buffers as its output net (``early_clock_0``), which a Verilog
    netlist cannot hold. This is a defect of ``flow/common/early_clock.tcl``.
  - parasitics: the same nets (``early_clock_0``, 1 and 3) have no
    parasitics.
  - electrical: 16 pins over the slew limit at the slow corner, worst
    2.325 ns against 1 ns on a scan output's path (``rebuffer7886`` is a
    single-drive buffer that timing repair put on a long wire; 353.6 fF
    against 300). The flow's own final report lists the same pins
    (2.09 ns), so the flow let them through.

- Own checks of the grade (``make -k g140-checks``, this session): scan
  shift passes on all 6 partition and 33 top chains; the four-state check
  passes at both levels; the floorplan checks pass; flat timing passes in
  fast func, slow shift and fast shift and FAILS in slow func by -0.040 ns
  on a reset recovery path (``u_core_reset.released`` to
  ``u_axi_rd.fill[1][1]``). The span bound (4 cycles, every hop at least
  +4.716 ns) and the stall bound (5 cycles) hold.
- Budget run of the grade (``runs/budget_140.rst``): passes, and fails on
  the bad input as it must.
- The strict antenna check failing on a planted fault: ``runs/antenna_planted.rst``.

What failed on the way
----------------------

- Spare flops were left with their clock pin open, and the spares' tie net
  clashed with a kit net name; both fixed in ``flow/common/spares.tcl``.
- A first early clock method detached the SRAM clock pins and hung them
  on new buffers; the offsets came out far from those asked. The method in
  use walks up the pin's own branch of the tree.
- An ECO stage that sized up the buffers on nets over 80% of the slew or
  load limit was tried on the routed top of this session. It sized 34
  buffers and rerouted 144 nets, and the final report then showed new and
  worse slew misses (2.63 ns on ``rebuffer14829``), so it was not kept.

Open
----

- The top of the grade is not signed off (above). Next steps: name the
  early clock buffers apart from their nets at the clock tree stage, and
  mend the slew misses at the cause (timing repair's chains of single-drive
  buffers on long wires) before the sign-off is run again.
- Flat timing slow func -0.040 ns on the reset recovery path.
- The grade's RTL starts the first underflowing line of the budget run's
  bad input 7 cycles later than 1.1's RTL (``runs/budget_140.rst``); the
  cause is not traced.
- Not run in this session: the grade's hand-off package and its checks,
  static IR at the top of the grade, the integration notes' section for
  the grade, the review rows G1 to G7, the release run of 1.0, 1.1 and
  1.2, and CI with the grade.
- SV-276 (``kept_pairs`` in the partition's drain read past its end at
  LANES = 4): the grade leaves the partition's RTL unchanged. The warning
  names an index that the code reaches only in a branch taken when
  ``answer_pair`` is not 0; at LANES = 4 the only index is 0, so that
  branch never reads past the end. This is from reading the code, not
  from a proof.
