Budget run of the 140 MHz grade
===============================

The 140 MHz grade exists for its larger line budget. The panel is the same,
so a line period at 7.14 ns is 140.056 MHz / 60 / 526 = 4,437.8 cycles and
the largest ``LINE_BUDGET`` is 4,437 (the specification, section
Register ring). The locked testbench sets 3,960 and paces the display every
3,960 cycles, so it never reaches that budget (design review of the speed
grade, fault G4). The grade therefore has a budget run of its own,
``tests/budget/sre_budget_tb.sv``, which takes the released bench's
package, model, AXI slave, ring host and display sink as patched for
release 1.1 and adds only a top module and its scene.

The bench derives the budget from its clock period in the same way and
writes it to ``LINE_BUDGET``. Every line of its frames holds six
full-width images, two full-width translucent shapes and a 144-pixel
rectangle, 160 + 240 + 3,840 + 160 + 36 = 4,436 cycles as the model costs
it. The bench fails a frame whose lines are not all admitted whole or cost
less than 99% of the budget. It then runs two frames of 16 lines with the
images first in paint order and ``disp_ready`` always high, where the line
period is the engine's own and must not exceed the budget, and three
frames with the images last and the display paced as the panel paces it,
640 beats every 4,437 cycles. The display sink checks every pixel against
the model and fails on any underflow, and the counters are read back at
the end. ``make g140-budget-bench`` runs it at 7.14 ns on ``BUDGET_RTL``,
the grade's RTL where the grade's make file defines it and release 1.1's
patched RTL otherwise. The figures below were first taken on release 1.1's
RTL, before the grade had an RTL change, and taken again on the grade's RTL
of commit a123788 (its three changes, run record The 140 MHz grade). Both
runs printed the lines below.

.. code-block:: text

   [203.0 ns] budget run, seed 5, clock 7.14 ns, LINE_BUDGET 4437, panel line 4437 cycles
   [1034340.0 ns] images first: 16 lines cost 4436 to 4436 cycles, budget 4437, 9 objects a line
   [1034340.0 ns] images first, display always ready: worst line period 4208 cycles over 31 lines, budget 4437, panel line 4437
   [2539873.0 ns] images last, display paced every 4437 cycles: worst line period 4437 cycles over 47 lines
   [2541578.0 ns] counters: 5 frames, 51200 beats, 0 held, 0 overruns, 0 AXI errors
   [2541578.0 ns] errors by cause: 0 display underflow, 0 line period, 0 other
   BENCH PASS

The worst line takes 229 cycles less than its budget, the same margin as
the locked bench's budget run at 125 MHz, because both lines pay the same
fixed charge and the engine's cycle counts do not depend on the clock.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 125 MHz
     - grade, 140.06 MHz
   * - largest ``LINE_BUDGET`` (cycles)
     - 3,960
     - 4,437
   * - full-width images a line
     - 5
     - 6
   * - cost of the budget run's lines (cycles)
     - 3,960
     - 4,436
   * - worst line period, display always ready (cycles)
     - 3,730
     - 4,208
   * - paced display
     - no underflow
     - no underflow
   * - image beats a line at most (budget less 400)
     - 3,560
     - 4,037
   * - share of the AXI port's peak over a line period
     - 90%
     - 91%
   * - peak image read rate (8 bytes x beats x 31,560 lines a second)
     - 899 MB/s of 1,000 MB/s
     - 1,019 MB/s of 1,120 MB/s

The 125 MHz column's line period is the locked bench's ``+test=budget``
run at 7.14 ns with seed 3 (3,731 cycles in run record Image lines at the
line budget). The grade raises the peak image read rate by 13%. Seven
full-width images (4,480 beats) do not fit in 4,037.

``make g140-budget-bench-bad`` runs the same bench with the panel pacing
one line every 3,960 cycles while the lines are still costed at 4,436. It
passes only when the bench fails and its closing count puts every error
on display underflow or on line period, since the log prints the first 20
errors only. It does:

.. code-block:: text

   [1034340.0 ns] ERROR: line period of 4208 cycles, over the panel's line of 3960
   [1097971.0 ns] ERROR: display underflow: frame 2 line 1 beat 0 missing   (both RTLs)
   [2524301.0 ns] images last, display paced every 3960 cycles: worst line period 7454 cycles over 47 lines
   [2526028.0 ns] errors by cause: 1280 display underflow, 1 line period, 0 other
   BENCH FAIL (1281 errors)
   PASS g140-budget-bench-bad: +period_ns=7.14 +seed=5 +panel_period=3960 fails on underflow and line period alone (1280 and 1 errors), as it must

The first underflow is at the same time on both RTLs. An earlier version of
this record gave the grade's as 1,098,021.0 ns, 7 cycles later. That line
is the eighth underflow error of the same starved line, the last one that
the target's summary prints, and it was misread as the first. The port
traces of both budget runs are the same on both RTLs in every cycle
(``make g140-trace-compare``, described in ``tests/trace/README.rst``).

The target was also seen to fail when the bench passed (the good run's
arguments) and when a watchdog of 1,200 us cut the bad run short. Each
target takes about 70 to 95 seconds.

The run does not cover the following. It is an RTL simulation, so the
7.14 ns period changes only the ratio of the core clock to the ring clock,
and the grade's timing is left to its sign-off. The AXI slave answers
within 2 to 6 cycles with no gaps, and a slower interconnect that cannot
give 91% of the port's peak will underflow the display at this budget. It
runs one seed and one phase of the drain against the image beats, and no
budget between 3,960 and 4,437. The kit's SRAM models print hold warnings
for the zero-delay inputs of the RTL, as in the locked bench, and the run
does not judge them.
