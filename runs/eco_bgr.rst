Release 1.1 ECO: blue-first pixel order on the routed top
=========================================================

Release 1.1 adds ``CTRL.BGR``, which swaps red and blue in every pixel of
the display stream (specification, section Pixel order). We made it as a
functional ECO on the routed 1.0 top, the way a block owner changes a
design after hand-off. ``rtl/``, ``tb/``, ``constraints/`` and the flow's
stage scripts keep 1.0's content, so ``make top`` still rebuilds 1.0
exactly. The RTL change is ``eco/bgr_rtl.patch``, which ``make bgr-src``
applies to a copy in ``build/bgr/src``, and the layout change is one
scripted stage, ``eco/edit.tcl``, which starts from ``build/top/final.odb``
and writes its own database, GDS and pictures into ``build/bgr``. The
partition does not change.

The change
----------

In the RTL, the register file gets ``ctrl_bgr`` (written with ``ENABLE``,
read back in ``[1]``), and the display FIFO gets ``frame_bgr``, the order of
the frame being written. A frame's first beat (``drain_valid`` with
``answer_first`` and ``line_frame_first``) takes ``CTRL.BGR``, later beats
take ``frame_bgr``, and each beat enters the FIFO with red and blue swapped
when its order says so.

The stage finds every cell it joins by name: the registers by the names
that synthesis gave them (a clone that repair made, such as the second
``held_write``, is passed over), the partition P0 by its instance name and
its pins by their port names. It then adds:

.. list-table::
   :header-rows: 1

   * - cells
     - where
     - what
   * - 32 ``mux2_1``
     - beside P0's ``drain_out_data`` pins on its north edge
     - the swap; the 1.0 loads of each pixel output move to its multiplexer
   * - 4 ``buf_2``
     - among the multiplexers, one for each eight
     - the select
   * - 5 gates, ``mux2_1``, ``frame_bgr``
     - beside the ``answer_count`` registers and P0's ``drain_out_valid``
     - the frame's first beat and the frame's order
   * - 8 gates, ``mux2_1``, ``ctrl_bgr``
     - beside the ring node's held access and the register file
     - the write of ``CTRL[1]`` and its read-back into ``access_rdata[1]``
   * - 65 ``antennanp``
     - beside each new gate input that a partition output drives
     - the antenna rule that the top keeps at the partition edges
   * - 26 buffers
     - on 14 of the new and touched nets
     - electrical repair (long wires, slew, fanout)

Repair ran with every 1.0 cell and every untouched net held by
``set_dont_touch``, so it could only size new cells and buffer the nets
that the change touched. Each new cell then went into the nearest gap of
fill cells wide enough for it, at its target, and the rest of each gap was
filled again (``ECO_FILL_*``). 226 fill cells gave way; their names are in
``build/bgr/removed_fill.txt``. No other 1.0 cell was moved, resized or
removed, as sign-off's ``frozen`` check confirms below. The global router
followed the edits incrementally, the old wires of the 143 touched nets
were removed whole, and the detailed router routed them again with no
violation and no antenna fault.

Both new registers are scan flops, stitched into chain ``scan_out[26]``,
each just after a nearby 1.0 flop of the same clock whose clock leaf, reset
net and scan enable drive fewer than eight loads, so that no fanout limit is
crossed and the clock tree gains two sinks and no cell. The chain grows from
619 to 621 flops, and the stage writes the new stitcher's record
``build/bgr/scan_chains.csv``, from which the scan shift run and the
hand-off's scan description read.

Where the order is applied
--------------------------

The first try applied the order at the display output register, in the
cycle in which a frame's first beat is loaded into it, which would have
let a write take effect up to the moment the frame reaches the port. Its
select needs the register's load and first-beat terms, and the 1.0 layout
has them at the flops' own inputs, within 0.7 ns of the clock edge
(``disp_sof``'s input arrives at 8.85 ns), while the 48 data registers lie
500 um apart. That layout missed setup by 2.2 ns and left slews of up to
1.81 ns:

.. code-block:: text

   final slow: setup -2.170 ns (TNS -62.99), hold 0.140 ns (TNS 0.00)
   eco_bgr_swap/X      1.00    1.53   -0.53 (VIOLATED)
   eco_bgr_pixel_46/A1 1.00    1.81   -0.81 (VIOLATED)

Beats enter the FIFO from P0's drain register, whose 48 outputs sit within
91 um on the partition's north edge with over 3 ns of slack to the FIFO, and
the frame's first answer is known from registers early in the cycle. So
the RTL takes the order there. The specification names that event, and the
testbench holds the stream to it (run record Blue-first pixel order in the
testbench). The price is that a write which completes after the next
frame's first beat has entered the FIFO applies one frame later.

What failed on the way
----------------------

- The output-register form above.
- The first FIFO-side layout had no repair. Its long new branches (from
  ``access_ack`` and ``armed`` to gates beside ``ctrl_enable``, 500 um away)
  broke the 1.00 ns slew limit at 12 pins, up to 1.07 ns, and the global
  router rerouted neighbours to clear an overflow of 7. The gates now sit
  beside the registers that feed them, and repair buffers what is long.
- Looking a register up by its stem found two ``held_write`` flops, the
  original and a clone from 1.0's repair, and the chain trace stopped at an
  inverter on a chain. Both were fixed in ``eco/procs.tcl`` before any
  result was kept.

Results
-------

Slack of the start and the ECO at each stage, in ns (``build/bgr/timing.csv``
and ``build/top/timing.csv``; placement estimates for every net at the first
two rows, extracted parasitics after routing):

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup
     - fast hold
     - slow shift setup
     - 1.0 at the same stage
   * - placement estimates, 1.0 as read
     - -0.050
     - 0.088
     - 0.252
     -
   * - placement estimates, after the edit
     - -0.050
     - 0.100
     - 0.252
     - -0.050, 0.088, 0.252
   * - routed, extracted (flow)
     - 0.444
     - 0.055
     - 0.905
     - 0.455, 0.055, 0.905
   * - sign-off
     - +0.178
     - +0.030
     - +1.382
     - 0.178, 0.030, 1.382

The negative figure on placement estimates is the 1.0 layout's own, read
without its routes, and it is the same before and after the edit.

Sign-off times the top with the partition by the flow's views, written
from the nominal extraction, as it did for 1.0. We also timed an earlier
run of the stage, with the same cells and nets, with the partition by the
1.1 hand-off's models of each corner in their place (``--only
slack,electrical,clocks``), and it gave the same slack, +0.178 ns of setup
and +0.030 ns of hold: the top's least slacks do not pass the partition's
pins.

Sign-off's ``frozen`` check compared the ECO's database with
``build/top/final.def``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports, pins, pin_order, outline, placement, clock_tree: 0 changes
         listed: 0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 2 changes
   figures: cells_added 79, cells_removed 0, cells_resized 0,
            cells_moved 0, nets_rerouted 237
   PASS  goals        4 of 4 items passed
         cells_added 79 (at most 90), nets_rerouted 237 (at most 290)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS sre_top_bgr: 31 passed; not applicable: rebuilt, faults, record

The two changes that ``except`` allows are the new registers as clock
sinks. ``cells_added`` counts the 53 logic cells and 26 buffers, and not
the diodes. ``nets_rerouted`` (237) is larger than the 143 nets that the
stage touched, because the detailed router also moved wires of neighbours
where the new wires crossed them, as its rip-up does; we did not list
those nets one by one. This
whole run, with ``--record``, took 50 minutes at 12 cores, DRC with the
kit's extra rules included (2,954 s), and wrote the ECO's figures to
``runs/signoff.csv`` under ``sre_top_bgr``. The sign-off figures beside
1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top
     - 1.1 top
   * - setup slack, functional, slow corner (ns)
     - +0.178
     - +0.178
   * - hold slack, fast corner (ns)
     - +0.030
     - +0.030
   * - setup slack, scan shift, slow corner (ns)
     - +1.382
     - +1.382
   * - power on the workload, typical (mW)
     - 157.65
     - 157.68
   * - static IR drop, every top-layer pin shape fed
     - 0.12%
     - 0.12%
   * - cells after synthesis, placed cells
     - 30,925 and 40,774
     - 31,124 and 40,918
   * - cell area routed (um2)
     - 633,739
     - 635,221
   * - registers
     - 5,095
     - 5,097

Flat timing of the ECO's top with the partition's netlist, each corner on
its scaled parasitics (``make bgr-check-flat-timing``), gives +0.059 ns of
setup and +0.093 ns of hold at the slow corner, +0.029 ns of hold at the
fast corner and +1.834 ns of setup in scan shift, within 0.001 ns of the
1.0 top, with the span beat in P3 after 4 cycles and the stall after 5
(run record Flat timing of the routed top). The scan shift run passes on
all 33 chains of the ECO's netlist, the four-state check on the patched
RTL, and the floorplan check on the ECO's database. The equivalence checker proves the
ECO's routed netlist equal to the patched RTL, and sign-off's ``equiv``
proves it equal to the patched RTL's synthesis.

Not checked
-----------

- Sign-off does not see antenna faults across a partition edge, where the
  65 new diodes sit. The kit's antenna deck, made stricter so that it
  counts no diode reached only through upper metal (``make
  antenna-strict-top antenna-strict-bgr``, about 37 minutes each on one
  core), found nothing in the GDS of either the 1.0 top or the ECO's top.
  The report's verdict fails on a report with a ratio over 220
  (``make antenna-strict-bad``), but the deck itself was not seen to fail
  on a faulty layout of this design.
- The goals (at most 90 cells added, at most 290 nets rerouted) were set
  from the change's designed size and the repair of the first run, not
  before any layout existed.
