Mutants
=======

The first draw on the top (``signoff run signoff/sre_top.toml --only
mutants``) caught 26 of 30 mutants over all modules and 17 of 20 in control
logic, which passes the bars, and left seven survivors. The partition's draw
left two. Each got a better test or stays listed with its reason.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - top 8
     - ``sre_ring_node``: '!response_pending' stuck at 1
     - caught by ``+test=ring_reset``: a read's answer waits behind a full
       ring of through-packets while a second request arrives, which must be
       answered BUSY in its own slot
   * - top 30
     - ``sre_span_gen``: one bit of the square-root subtraction stuck at 0
     - caught by ``+test=shapes``: rounded rectangles of radius 10 to 62
       side by side, with corner rows on 14 lines
   * - top 97
     - ``sre_span_decode``: '!clip_end_after' inverted
     - caught by ``+test=workload``, which fails a line of full-width opaque
       layers that takes more than 80 cycles a layer (3,681 against 3,680)
   * - top 103
     - caught in the first draw, survived once the ring test moved the timing
     - caught by ``+test=turns``: translucent gradients across every strip,
       so that drain reads meet blend reads mid-sweep
   * - top 16
     - the link SRAM's clock inverted at its pin
     - survives: every input of the macro comes from rising-edge registers
       and its output goes to a rising-edge capture register, so sampling
       half a cycle early gives the same data in a simulation without delays
   * - top 27
     - ``sre_span_decode``: 'clip_kind != BEAT_LINE_END' stuck at 1
     - survives: it needs two LINE_END beats with no FILL between them, which
       the top never issues
   * - top 101
     - ``sre_span_gen``: 'front_forward' inverted (slope_radius)
     - survives: the register is read only in the cycle after a corner row
       leaves the front stage, and it already holds that row's radius
   * - top 108
     - ``sre_scheduler``: 'state == CANDIDATE' stuck at 1 (read enable)
     - survives: it adds header and link reads whose data no consumer
       samples, because every use samples two cycles after its own read
   * - partition 1
     - ``sre_span_fifo``: bit 4 of the count stuck at 0
     - survives: the count reaches 16 only on an overflow, which the stall
       threshold prevents and an assertion guards
   * - partition 4
     - ``sre_bus_stage``: 'stall_out' never reset
     - survives: the stall chain reloads every cycle during reset and
       nothing is issued until ENABLE is written over the ring

After the new tests the top catches 28 of 30 and 18 of 20, and the
partition 28 of 30 and 20 of 20. Two partition mutants of the second draw
(90 and 96) are caught only by ``+test=ring_reset``, which looks like a
catch by timing that a later change could lose.
