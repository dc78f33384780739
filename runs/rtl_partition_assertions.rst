Partition assertions at the first clock edge
============================================

The top's whole sign-off run on the layout of commit c78c032 failed gate
simulation of its synthesized netlist (partitions as RTL) in 12 of its 24
runs, every run from the random start of seed 2, at the first clock edge:

.. code-block:: text

   [4.0 ns] %Error: sre_bus_stage.sv:74: Assertion failed in sre_tb.dut.u_g_strip[1].u_strip.u_bus_stage: own drain answer and a drain_in answer in the same cycle

This is the case of the record "Partition strip_id assertion at the first
clock edge" in another assertion. In that draw the top's reset
synchronizer starts at 0, so the partitions' ``rst_n`` pins never fall, and
each partition's own synchronizer keeps its random 1 until the first clock
edge clears it. The assertions in the partition's units were disabled only
by that synchronized reset, so at that edge they judged random registers.
The new top netlist gives the random start other values, which is why the
earlier layouts did not show it.

The assertions of ``sre_bus_stage``, ``sre_span_fifo`` and ``sre_drain``
are now also disabled while the partition's ``rst_n`` pin is low. The three
units take the pin as ``pin_rst_n``, which only the assertions read, so the
synthesized logic is unchanged (the equivalence proof of the partition's
netlist against this RTL shows it). The partition and the top are signed
off again on this RTL.

.. list-table::
   :header-rows: 1

   * - top ``gatesim``, synthesized netlist
     - before
     - after
   * - runs
     - 12 of 24 pass, seed 2 fails at 4.0 ns
     - see the sign-off runs of the release
