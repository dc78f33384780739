Blue-first pixel order in the testbench
=======================================

Release 1.1 adds ``CTRL.BGR``, which sends the pixels of the display stream
blue first (the specification, sections Pixel order and Where requests
meet). The display unit takes the bit when a frame's first beat is written
into its display FIFO, swaps red and blue there, and keeps that order for
every later beat of the frame. The model and testbench changes are
``eco/bgr_bench.patch``, which ``make bgr-src`` applies with the RTL patch
to the copy in ``build/bgr/src``. Sign-off allows twelve runs, so the new
checks live in ``+test=core_reset`` and in the register map of
``+test=ring_reset``.

Checker
-------

The FIFO write is not seen at the ports, so the display sink checks the
window that the specification gives. The ring host keeps the values that
BGR may hold at each moment: a write adds its value when its request enters
the ring and settles it with its answer. For each of the last 32 beats
taken since the core reset, the sink keeps every value seen since that beat
was taken. When a frame's first beat appears, the frame may take any value
kept for the 17th beat before it, and the first frame after a core reset
any value from the write that set ENABLE on. Every beat narrows the frame's
set to the orders that it matches, and a beat that matches none fails, so
a frame cannot mix orders. A core reset puts the bit back to RGB. The
model's ``display_beat`` gives a beat in either order, and its self-check
holds one beat worked by hand (pixels 0x112233 and 0x90A0B0 become
0x332211 and 0xB0A090).

The window alone cannot demand the old order for a write made while the
display holds the last beat of a frame, because the next frame's window
stays open until its first beat is shown. For that case the test tells the
sink when it knows that the next frame's first beat is in the FIFO, and the
sink closes that frame's window there.

Test
----

The core reset run begins with three-line frames, with the display ready
in 70% of the cycles:

- ``CTRL`` is written 3 (ENABLE and BGR) and must read back 3, and frame 0
  must be blue first;
- ``CTRL`` is written 1 at beat 100 of line 1, so that frame stays blue
  first to its last beat and the next one must be RGB;
- the display holds the last beat of a frame for one line budget (3,960
  cycles), the test closes the next frame's window, writes ``CTRL`` 3 and
  lets the display go 100 cycles after the answer, so the next frame must
  keep RGB and the one after it must be blue first;
- ``CTRL`` is written 1 with 8 beats of a frame left and later 3 with 12
  beats left, so that the core performs each write close to the next
  frame's FIFO write. That frame may take either order, and the frame after
  it must take the new one;
- with BGR set, the core is reset in mid-traffic as in 1.0's run (bursts
  open, display at beat 201), with a read during the reset and a write in
  the first cycle after it, and ``CTRL`` must then read 0. The frames after
  it must be RGB.

The ring reset run expects ``CTRL`` to read 2 after a write of 0xFFFFFFFE.

Where the FIFO write falls
--------------------------

To place the FIFO write we ran the twelve runs again in a scratch copy of
the testbench with a probe on the display unit and the register block, and
one more scratch test that holds the display on one beat near the end of a
frame, lets it take one beat and holds it again.

.. list-table::
   :header-rows: 1

   * - figure
     - twelve runs
     - held display test
   * - cycles from a frame's first FIFO write to its first appearance, least
     - 8
     - 8
   * - the same, most
     - 4,104 (core reset run, the held frame end)
     - 3,294
   * - earlier beats not yet accepted at that FIFO write, most
     - 5
     - 16

Both bounds of the specification are therefore reached. With 16 beats not
yet accepted, the 17th beat before the frame's first had been accepted and
the 16th had not. In the core reset run the first beat of frame 2 was
written into the FIFO at 57,024 ns, before the hold began. The core
performed the write of 3 at 88,792 ns, and the beat was shown at 89,856 ns
in RGB. The core performed the two writes near a frame start 3 cycles after
the FIFO write (frame 4 kept BGR) and 7 cycles before it (frame 6 took
BGR).

Runs
----

``make bgr-bench-old-rtl`` runs the patched testbench on 1.0's RTL and
passes only if the run fails on the pixel order, which it does:

.. code-block:: text

   [3278.0 ns] ERROR: CTRL with BGR reads 00000001, expected 00000003
   [13444.0 ns] ERROR: display frame 0 beat 0 (line 0, pixel 0): expected c0aec8c6b7db (BGR) sof 1 eol 0, got c8aec0dbb7c6 sof 1 eol 0
   [35612.0 ns] display frame 0: 1919 beats not in the BGR order
   BENCH FAIL (5959 errors)
   PASS bgr-bench-old-rtl: +test=core_reset +seed=9 +period_ns=8.0 fails on 1.0's RTL, as it must

``make bgr-bench`` passes on the patched RTL:

.. code-block:: text

   [35612.0 ns] display frame 0 in BGR order, BGR allowed
   [89852.0 ns] display frame 1 in RGB order, RGB allowed
   [112148.0 ns] display frame 2 in RGB order, RGB allowed
   [134300.0 ns] display frame 3 in BGR order, BGR allowed
   [156476.0 ns] display frame 4 in BGR order, RGB or BGR allowed
   [178524.0 ns] display frame 5 in RGB order, RGB allowed
   [200212.0 ns] display frame 6 in BGR order, RGB or BGR allowed
   [222260.0 ns] display frame 7 in BGR order, BGR allowed
   [224564.0 ns] core reset with 26 bursts open, display at beat 201
   BENCH PASS

The functional sign-off, ``signoff run signoff/sre_top_bgr.toml --only
lock,design,bench,coverage,mutants --out build/bgr_tb2/signoff_fn -j 4``,
passed in 11.5 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 18.0 s
     - 22.0 s (core reset 519 us simulated, against 371 us)
   * - lines covered
     - 99.1% (1,257 of 1,268)
     - 99.1% (1,269 of 1,280)
   * - branches covered
     - 98.6% (556 of 564)
     - 98.6% (562 of 570)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same survivors (16, 27, 101, 108)

Hand mutants
------------

No mutant of sign-off's draw falls in the new logic, so we ran eleven
changes of it by hand, each with ``+test=core_reset`` on the adapted
testbench:

.. list-table::
   :header-rows: 1

   * - change
     - outcome
   * - none
     - passes
   * - order taken at every FIFO write
     - caught, frame 0 turns RGB at beat 757 after the write in mid-frame
   * - order never taken
     - caught, frame 0 beat 0 in RGB
   * - order taken at the first beat of every line
     - caught, frame 0 turns RGB at line 2 after the write in mid-frame
   * - order taken whenever the answer counter is at a frame's first beat, without the FIFO write
     - caught, frame 2 changes order at beat 640 after the write in the hold
   * - swap inverted
     - caught, frame 0 beat 0 in RGB
   * - order taken when the first beat is loaded into the output register (the earlier form of the RTL patch)
     - caught, frame 2 blue first after the write in the hold
   * - frame order register without its reset
     - survives, since every frame's first FIFO write loads it before any use
   * - BGR register without its reset
     - caught, ``CTRL`` reads 2 after the core reset
   * - BGR read bit stuck at 0
     - caught, ``CTRL`` reads 1 after a write of 3
   * - BGR write bit stuck at 0
     - caught, ``CTRL`` reads 1 and frame 0 in RGB

What failed on the way
----------------------

The testbench was first written for an earlier form of the RTL patch,
which took the bit when a frame's first beat was loaded into the display
output register. Its step between frames held the display on a frame's last
beat, wrote BGR and expected the next frame blue first. On the committed
form the core reset run failed at that step:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 77 s
           fail run/test=core_reset,seed=9: BENCH FAIL (1920 errors), after: [60108.0 ns] ERROR: display frame 2 beat 0 (line 0, pixel 0): expected c0aec8c6b7db (BGR) sof 1 eol 0, got c8aec0dbb7c6 sof 1 eol 0

The frame's first beat had entered the FIFO before the write, so the RTL
was right and the testbench was adapted as above. The writes that were
timed against the end of a hold now go near the FIFO write instead,
because a hold puts every write after it.

Not checked
-----------

- Gate simulation of the ECO's netlists, which this sign-off did not run.
- The hold step relies on one line budget being long enough for the next
  frame's first beat to reach the FIFO, which the ports cannot show. In
  this run it was there before the hold began.
- A write performed in exactly the cycle of a FIFO write. The closest were
  3 cycles after and 7 before, and the ports cannot aim closer because of
  the phase of the two clocks.
- A line finished and a line drained in the same cycle in the display
  unit, which none of the runs reaches, as in 1.0.
- The sink assumes one ``CTRL`` write open at a time, and a ``CTRL`` write
  lost to a ring reset leaves both orders allowed until the next ``CTRL``
  answer.
