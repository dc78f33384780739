Semnan-SRE integration notes
============================

Semnan-SRE is delivered as one hard block, ``sre_top``, with the four copies
of the partition ``sre_strip`` and all 26 SRAMs inside it. The block is
1,729.92 um wide and 4,010.58 um tall (6.94 mm2, within the chip plan's
7 mm2), in its latest layout. Every signal pin is on the north edge, on
Metal2 and Metal4. The block uses all metal layers up to TopMetal2, so no
chip wiring may cross it.

The specification (Semnan-SRE interface) defines the behaviour at these
pins. The notes below give what the chip needs around them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - group
     - ports
     - pins
     - side
     - budget
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 4
     - north
     - resets asynchronous, bounded to 8.0 ns from the pin and not timed to a clock
   * - AXI4 read master
     - ``axi_ar*``, ``axi_r*``
     - 120
     - north
     - 3.6 ns input and output delay on ``clk``
   * - display stream
     - ``disp_*``
     - 52
     - north
     - 2.8 ns input and output delay on ``clk``
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - 106
     - north
     - 20 ns input and output delay on ``ring_clk``
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[32:0]``, ``scan_out[32:0]``
     - 68
     - north
     - 10 ns input and output delay, on ``ring_clk`` for bit 32 and on ``clk`` for the rest, shift mode only
   * - supply
     - ``VDD``, ``VSS``
     -
     - TopMetal2
     - see Power below

The budgets assume an sg13g2_buf_4 driving each input and a load of 20 fF on
the AXI and display pins and 10 fF on the ring and scan pins. Each output
except ``scan_out`` comes from a register through one port buffer.

The scan chains are bits 23 to 0 for the partitions (six for each, partition
k on bits 6k + 5 to 6k), bits 31 to 24 for the top's core logic and bit 32
for the ring domain. The longest chain holds 725 flops.

Clocks and resets
-----------------

``clk`` runs at 125 MHz and ``ring_clk`` at 20 MHz, asynchronous to each
other. In scan shift both run at 20 MHz. The chip's clock tree should treat
``clk`` as one sink, since the block balances the tree from that pin to
the partitions and the strip.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time.
The block releases each through a synchronizer. ``rst_n`` is also the
reset of the AXI port, so the interconnect's port for this master must be
reset with it. Either reset can be applied alone, and the specification,
section Resets, says what each does to traffic in flight. For scan,
``test_mode`` high passes both resets straight to the flops.

Register ring
-------------

The block is node 0x20 on the chip's register ring. It passes each packet
that is not a request to node 0x20 on to ``ring_out`` one ``ring_clk`` cycle
later. It performs one access at a time and answers a request that meets an
open access with BUSY. The registers are listed in the specification,
section Register ring. The host starts the engine by writing ``LIST_BASE``,
``LIST_COUNT`` and then ``CTRL.ENABLE``.

AXI
---

The port is a 64-bit AXI4 read master on ``clk``, with no write channels.
It issues INCR bursts of up to 16 beats of 8 bytes that never cross a 4 KB
boundary, with ID 0 for the display list and ID 1 for image rows. Beats of
different IDs may interleave. The port has no ARPROT, ARCACHE, ARLOCK, ARQOS
or ARREGION, so the interconnect supplies the defaults for them. Error
responses are counted and the affected data is ignored, as the
specification, section AXI use, describes.

Read latency has no bound, but a slow port delays the display. The heaviest
traffic comes from images. A full-width row is 640 beats, and the line
budget admits at most five full-width images on one line, which is 3,200
beats in a line of 3,960 cycles, or about 80% of the port's peak rate. The
list itself is 4 KB a frame at most.

Display stream
--------------

The display stream carries two RGB888 pixels per beat with ``disp_valid``
and ``disp_ready``, ``disp_sof`` on the first beat of a frame and
``disp_eol`` on the last beat of each line. A line is 640 beats. The timing
controller abuts the north edge and paces the stream with ``disp_ready``. The
block produces no blanking. It renders up to two lines ahead, and once a
line has started its beats follow one per cycle while ``disp_ready`` is
high.

Power
-----

The block's supply pins are its TopMetal2 straps over the whole die (4.0 um
wide every 60 um), which the chip's grid joins. The SRAMs' VDDARRAY is joined to VDD inside the block,
so the block has one supply pair. The static drop limit of 2.5% per rail is
shared inside the block (1.0% in the partitions and 1.5% in the top grid)
and is measured from the block's pins, so the chip's drop up to those
pins comes on top of it. Sign-off read 0.15% in a partition and 0.11% at
the top, with ideal supplies on every top-layer pin shape. Those figures
are estimates until the drop is analysed from the chip's bump positions.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases into
``build/handoff``. Each timing view is written in a session with its corner
alone, from the constraints without port drivers.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - view
     - content
     - state
   * - GDS
     - the full layout of ``sre_top``, with the partitions and the SRAMs merged in
     - built
   * - LEF
     - the abstract of ``sre_top``: outline, signal pins on the north edge, supply pins on TopMetal2 and obstructions on all layers
     - built
   * - Liberty
     - timing views of ``sre_top`` at the slow (1.08 V, 125 C), typical and fast corners, in functional mode
     - built
   * - netlist
     - the Verilog netlists of ``sre_top`` and ``sre_strip`` after routing, with the SRAMs as macros
     - built
   * - SPEF
     - extracted parasitics of ``sre_top`` and ``sre_strip``
     - built
   * - SDC
     - the constraints of ``sre_top`` in functional and scan shift modes
     - in the repository

The views come from the layouts on which both levels ended in SIGNOFF
PASS. The README names the commits that they were built from.
