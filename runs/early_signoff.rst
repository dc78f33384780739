Early sign-off of the constraints
=================================

``make early-strip`` and ``make early-top`` ran the early sign-off on each
level's placed database (commit e1dd580). Both passed lock, exceptions,
constrained and sdc (SIGNOFF PARTIAL, as an early run always is).

The partition's run noted that two of its exceptions need the project's own
proof or assertion:

.. code-block:: text

   note: not proved here, and so in need of the project's proof or assertion:
   the multicycle paths, or false paths inside one clock, at
   constraints/sre_strip.sdc:94, constraints/sre_strip.sdc:96

They are the setup and hold multicycles on ``strip_id``, which the top ties
to each copy's index. The partition now asserts that ``strip_id`` stays
stable once its reset is released, so every testbench run checks the
condition that the multicycle rests on. A private simulation of the
partition that changed ``strip_id`` after reset tripped the assertion
("strip_id changed while the partition runs"), and the same simulation with
the pins held passed. The assertion adds no logic to the netlist.
