Span bus review: lane groups and wide images
============================================

The span bus was built with a 128-bit beat where the statement of work
planned about 200 bits, so it was reviewed as a later change of
architecture. The review worked a line that mixes an image with shapes on
the same strips, 16 pixels per cycle on shapes, stall and FIFO sizing,
gradient precision over 1,280 pixels and the image edge pixels with their
mask. The bus width itself held (the bus plan, section Span bus width), and
so did every case but two, which were in the cost rules rather than on the
bus. Rows 14 to 16 of the review table hold them.

Shapes were costed by pixels, ceil(n / LANES) cycles for the n pixels in the
busiest strip, but a partition sweeps every lane group that a span
touches. A span that starts inside a group and is 16k - 3 to 16k pixels
wide takes one cycle more than its cost, and the unit rounding does not
hide it. The budget run now ends with 118 translucent rectangles of 128
pixels inside P0's strip, each from one pixel past a group boundary. Under
the old rule each costs 32 cycles, 118 fit in the budget (3,936 cycles),
and the line took 4,018:

.. code-block:: text

   [3014108.0 ns] rectangles, display always ready: worst line period 4018 cycles, cost 3936, budget 3960
   [3014108.0 ns] ERROR: a rectangle line costed 3936 took 4018 cycles
   [3091180.0 ns] ERROR: display underflow: frame 7 line 1 beat 0 missing

A shape now costs the lane groups that it touches in its busiest strip
(the specification, section Cost and admission), in ``sre_loader`` and in
the model. Each of these rectangles touches 33 groups and costs 36 cycles,
105 are admitted and 13 held, and the line takes 3,589 cycles against a
cost of 3,940. Aligned and full-width shapes keep their cost.

An image costs ceil(ceil(width / 2) / 4) units in 8 bits, so an image 2,041
to 2,047 pixels wide saturated at 255 units (1,020 cycles) while the span
generator issues a beat for every pair, up to 1,024. No pixel past 2,040 can
reach the screen, since ``x0`` is never negative, so the loader now stores
such a width as 2,040 and the whole row, its fetch, its beats and its cost,
follow from that. No run shows the old 4-cycle gap, which the image charge
hid. The images run's 2,047-pixel image checks that the display is
unchanged.

.. list-table::
   :header-rows: 1

   * - run (RTL)
     - rule before
     - lane groups, widths up to 2,040
   * - ``+test=budget``, rectangles from one pixel into a group, display always ready
     - 4,018 cycles at a cost of 3,936
     - 3,589 cycles at a cost of 3,940
   * - ``+test=budget``, the same lines paced
     - underflow from the second line
     - no underflow
   * - the other eleven runs
     - pass
     - pass

The sign-off command allows twelve runs, so the panel run, 45 translucent
full-width layers with the paced display, is now the first part of the
budget run, which paces the display behind every kind of line costed near
the budget. The display sink restarts the panel's line timing at each paced
episode. Run on the RTL, the twelve runs take 21 s together, 11.4 s of it in
the budget run.

The review also noted that the plan's claim that the lanes keep working
while the bus restarts after a stall holds for shape beats only: a run of
one-cycle image beats can leave a partition idle for about 7 cycles for
each backlog. The image drain charge covers it, and the plan now says so.

The review also found that the step of a gradient is 1/16 of a level per
pixel, so a gradient across 1,280 pixels can miss a given end value by up to
about 40 levels. The specification states the formula exactly and the
model and RTL agree, so nothing was changed. Shapes narrower than a strip
also feed one partition at a time, like images, but their 4-cycle minimum
cost leaves at least three cycles a beat for the drain holds, and no case
that overruns was found.
