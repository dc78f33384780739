Image fetch read-out queue
==========================

The images run of the testbench (four full-width image layers on a line)
took 3,507 to 3,516 cycles a line against a cost of 2,720. Counting at the
issue register gave 2,560 image beats and about 855 cycles with no beat
ready, while the staging ring was never empty and the span generator never
idle. The fetcher's read-out queue had three entries behind a two-cycle
staging read, and it refilled only while the queue and the reads in flight
came to fewer than three, without counting the pair taken in that cycle.
That delivers three pairs in four cycles (2,560 / 0.75 = 3,413 cycles).

The equivalence proof of the top also stayed undecided, because the
three-entry queue was indexed by a two-bit pointer and the read of entry 3
gave an unknown value.

The queue now has four entries with wrapping two-bit pointers, which
sustains one pair a cycle with no combinational path from the span
generator's ready into the staging read.

.. list-table::
   :header-rows: 1

   * - images run, seed 5, lines 1 to 3
     - before
     - after
   * - cycles a line
     - 3,507 to 3,516
     - 2,730 to 2,734
   * - cycles with no beat ready
     - 854 to 856
     - 6
   * - cycles stalled by the partitions
     - 89 to 100
     - 162 to 166

The line still takes 10 to 14 cycles more than its cost. Image beats feed
one partition at a time, so each partition's drain holds (up to 80 a line)
stall the issue while that partition takes the beats, and the stalls add
up to about 165 cycles against the 80 of drain time that the line overhead
allows. The line stays well within the budget of 3,960 cycles, and the
testbench holds it to the budget. The cost model leaves this margin open.
