First synthesis of both levels
==============================

Both levels were synthesized with ``make synth`` at the slow corner
(1.08 V, 125 C) against the functional constraints at 8.0 ns, with the
technology and cell LEFs for the wire estimate, registers kept as written,
and four threads. The RTL was still changing, so these are the figures of
the latest runs. The partition's RTL had just gone from four scan chains to
six, so its placed view no longer matched. The top was therefore built with
``make top-synth BLOCK_LIBS_top=``, which leaves the partition a black box.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``sre_strip``
     - ``sre_top``
   * - cells, all
     - 24,440
     - 30,076
   * - buffers
     - 779
     - 1,404
   * - cells without buffers and ties
     - 23,659
     - 28,670
   * - registers
     - 4,346
     - 5,028
   * - SRAMs, partitions
     - 4, 0
     - 10, 4
   * - standard cell area (um2)
     - 407,178
     - 471,488
   * - area with SRAMs (um2)
     - 792,245
     - 1,292,383
   * - slack by the layout estimate (ns)
     - +0.009
     - +0.005
   * - WNS / TNS by ideal clocks and fan-out wires (ns)
     - -1.18 / -34.1
     - -1.54 / -80.3
   * - run time
     - 54 s
     - 1 min 2 s

Earlier top runs, on older RTL, gave 40,198 cells with the partition read
from the slow view of its first placed layout, and 39,285 with it as a black
box, both within 0.03 ns of the clock by the estimate. The active list has
since been rewritten.

The estimate counts wires, port buffers and the clock tree as the layout
will build them, and is the figure to judge by. The other slack takes every
net's load from its fan-out and runs 1 to 2 ns lower. Nets with many loads
are left for layout to buffer, so ``design_rules.txt`` lists them. The
largest is the partition's one tie-high net, with 4,395 loads, most of them
the reset pins of flops that have no reset in the RTL. The layout must split
it by place (repair of tie fan-out).

The partition is near its planned 24,000 cells. The top's own logic, 28,656
cells without buffers, ties and macros, is about 1.2 times its plan, and
synthesis counts about a third of its gates in ``sre_active_list``.

Clock latency at the ports
--------------------------

The first partition run missed the clock by 0.09 ns on the span bus output,
although that path is one register and a port buffer. The estimate had bit
14 ready 0.386 ns after the clock, against 0.298 ns needed, out of the 1.4 ns
that the port budget gives the sender. The estimate had taken the 582 ps of
its clock tree off that budget.

With no latency in the constraints, synthesis counts port delays from the
clock source, so every output lost the 582 ps of its estimated tree. The port
budgets count from the mean clock arrival at our own registers instead, as
sign-off measures them. Both constraint files now give each clock a latency
of 0 before the tree is built. The propagated tree replaces it in layout and
sign-off, so nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - partition
     - before
     - after
   * - slack by the layout estimate (ns)
     - -0.088
     - +0.048
   * - latest path
     - span bus register to its south pin
     - span FIFO read pointer to the span decode
   * - cells
     - 24,531
     - 24,562

The two runs were a minute apart while the partition's RTL was being edited,
so part of the change in cells may come from the RTL. The log lines behind
these figures are kept in ``tools/logs/first_synthesis.txt``.

Latest paths
------------

These paths set the slack in the latest runs, and the RTL engineers may want
a stage on them.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - level
     - path
     - estimate (ns)
     - fan-out wires (ns)
   * - strip
     - span FIFO ``read_pointer`` to span decode ``clip_valid``
     - +0.009
     -
   * - strip
     - lane ``p1_slope_*`` to ``p2_cover`` (a 12 by 8 product and its clamp)
     -
     - -1.18
   * - top
     - scheduler ``list_insert_index`` to active list ``index``
     - +0.005
     -
   * - top
     - image fetch, ending at ``req_addr[31]``
     -
     - -1.54
   * - top
     - span generator, ending at ``front_remainder`` and ``front_value``
     -
     - -1.52

Constraint checks
-----------------

The early sign-off run (constraints, exceptions, unconstrained endpoints) was
run on both synthesized netlists and on the placed partition, with
configurations kept outside the repository until the project's own exist.
All four checks passed on each (``SIGNOFF PARTIAL``, the best an early run
gives). On the top, paths into the partition were not judged, because the
trial configuration gave it no Liberty view with a typical corner.

Not checked yet: equivalence of either netlist with the RTL, timing in scan
shift mode beyond reading the constraints, and hold, which waits for the
clock tree.
