Partition strip_id assertion at the first clock edge
====================================================

The top's gate simulation of its synthesized netlist (sign-off ``gatesim``,
partitions as RTL) failed 12 of its 24 runs, every run that starts from the
random state of seed 1, at the first clock edge:

.. code-block:: text

   [4.0 ns] %Error: sre_strip.sv:216: Assertion failed in sre_tb.dut.u_g_strip[3].u_strip: strip_id changed while the partition runs

The same runs from all ones and from seeds 2 and 3 passed. The assertion on
``strip_id`` was disabled only by the partition's synchronized reset. In
that draw the top's reset synchronizer started at 0, so the partitions'
``rst_n`` never fell and their synchronizers kept their random 1 until the
first clock edge cleared them. At that edge the assertion was enabled and
compared ``strip_id`` with an unset past value. The partition was in reset
throughout, so nothing ran.

The assertion is now also disabled while the partition's ``rst_n`` pin is
low. The logic and the netlists are unchanged. The partition's whole
sign-off is run again, because its RTL has changed.

.. list-table::
   :header-rows: 1

   * - top ``gatesim``
     - before
     - after
   * - synthesized netlist runs
     - 12 of 24 pass
     - see the top's sign-off run
