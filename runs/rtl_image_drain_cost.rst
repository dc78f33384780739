Image lines at the line budget
==============================

Row 13 of the review table left the cost of image lines open: a line of
four full-width images took 2,730 to 2,734 cycles against its cost of
2,720, and no run paced the display as the panel does while such a line
was costed near ``LINE_BUDGET``. The testbench run ``+test=budget`` does
that. Every line of its frames costs exactly ``LINE_BUDGET`` (3,960 cycles)
with the largest image share that the cost rules admit, five full-width
images and full-width translucent shapes for the rest. It renders two
frames with ``disp_ready`` always high, where the display's line period is
the engine's, and two frames with ``disp_ready`` paced by the panel, one
640-beat line every 3,960 cycles. The display sink's underflow check and
``OVERRUN_COUNT`` judge it, and the run fails if a line with the display
always ready takes longer than the budget.

On the RTL of the freeze, with five images and seven full-width shapes
(160 + 3,200 + 560 + 40 = 3,960 cycles), the run failed:

.. code-block:: text

   [1321356.0 ns] display always ready: worst line period 3971 cycles over 39 lines, cost 3960 to 3960, budget 3960
   [1321356.0 ns] ERROR: a line costed at most 3960 took 3971 cycles, over the budget of 3960
   [1391044.0 ns] ERROR: display underflow: frame 2 line 1 beat 0 missing
   BENCH FAIL (216 errors)

The cause is the drain. Each partition reads its line buffer for 80 cycles
of every line to drain a finished line, and each read holds its lanes for a
cycle. Shape beats go to all four partitions at once, so their drain holds
overlap and the line pays 80 cycles, as the fixed overhead of 160 cycles
assumes. Image beats feed one partition at a time, so the holds of each
partition stall the issue in turn, and a line can pay up to 4 x 80 = 320
cycles. With the paced display the drain falls wherever the panel puts it,
so the image beats can meet it on every line.

The cost rule now charges a line that holds an image 240 cycles more, the
drain reads of the other three partitions. The scheduler adds them when
the line's first image is active or admitted, and the specification
(section Cost and admission), the reference model and the RTL
(``sre_scheduler``) agree. The scene of the run now holds five images and
four full-width shapes, 160 + 240 + 3,200 + 320 + 40 = 3,960 cycles, with
the images first in paint order while the display is always ready and last
while it is paced. The partition is unchanged.

.. list-table::
   :header-rows: 1

   * - run (RTL)
     - rule of the freeze
     - image drain charge
   * - ``+test=budget``, worst line period, display always ready
     - 3,971 cycles at a cost of 3,960
     - 3,731 cycles at a cost of 3,960
   * - ``+test=budget``, paced display
     - underflow from the second line
     - no underflow, line period 3,960 cycles
   * - ``+test=images``, line of four full-width images
     - 2,734 cycles at a cost of 2,720
     - 2,734 cycles at a cost of 2,960
   * - the other twelve runs
     - pass
     - pass

The images run now holds each line of four images to its cost rather than
to the budget. A line of shapes alone is costed as before, so the 45-layer
lines of the panel and workload runs are admitted whole. The charge is an
upper bound taken from the drain's hold count, not a measured worst case.
The paced run places the drain on the images, but no run searches the
phases of the drain against the image beats.
