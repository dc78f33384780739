Strict antenna check on a planted fault
=======================================

The strict antenna deck had given no item on either top's GDS, and its
verdict had only been seen to fail on a written report. To show that the
deck itself catches a missing partition-edge diode, ``make
antenna-strict-planted`` takes one diode out of the release 1.1 top's GDS
and runs the deck on a window around that diode's net, with and without it.

What was planted
----------------

We picked a net on which the diode is the only protection of a small gate
with a long low wire. Scan output 5 of P3 (``g_strip[3].u_strip``, pin
``scan_out[5]`` on Metal3 at the west edge) drives ``rebuffer13803``, a
``sg13g2_buf_1`` in the channel west of the partitions. The top routes net
``net6156`` 273 um up that channel on Metal2, and inside P3 the driver
(``rebuffer7459``, an inverter) reaches the pin only through Metal4. Up to
Metal3 the buffer's input (0.181 um² of gate) therefore sees the whole
Metal2 wire, about 54.6 um², or a ratio near 300. The top's global route
put ``antenna_partition_919`` beside the buffer, and it is the net's only
diode, in the top and in P3.

The target removes that instance, found by its name property, at
(13.440, 771.120) um. It then cuts the top cell with its hierarchy to the
net's extent plus 10 um, from (3.44, 466.04) to (48.64, 785.51) um. The
window holds the top's wires of the net, the buffer, the diode's place,
and P3's own cells and wires behind the pin, the driver included. The same
window is written once with the diode and once without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - items
     - worst ratio
     - deck run
   * - whole release 1.1 top, unplanted (``antenna-strict-bgr``)
     - 0
     - none
     - 36 min on 15 threads
   * - window, diode in place
     - 0
     - none
     - 8 s on 4 threads
   * - window, ``antenna_partition_919`` removed
     - 12
     - 321.9
     - 8 s on 4 threads

The whole make target, GDS read and cut included, took 37 s. The planted
window gives two items (the buffer's two input gates) in each Ant.b
category from Metal2 to TopMetal2::

   strict antenna planted: Ant.b_Metal2 ratio 303.9 at (15.42, 771.88) to (15.55, 772.43) um, a gate of rebuffer13803
   strict antenna planted: Ant.b_Metal3 ratio 321.9 at (15.42, 773.46) to (15.55, 774.30) um, a gate of rebuffer13803
   PASS strict antenna planted: 12 items over 220 on net net6156 without antenna_partition_919

The deck's values for these items agree with the estimate from the DEF:
``m2_ratio`` 302.7, ``m3_ratio`` 18.0 (the channel's Metal3 and the pin),
and 0 from Metal4 up. The zero on Metal4 also shows that the window kept
the driver inside P3, since the deck counts no wire from the layer on
which the gate's net first reaches a diffusion.

The target passes only when the whole top's report and the unplanted
window have no item, and every item of the planted window lies on an input
gate of the net, with at least one over 220. As a case that must fail, the
same target with ``ANTENNA_PLANT_DIODE=antenna_partition_535`` removes the
only diode of ``_00344_`` (the span valid bit from P0 to P1, a short
Metal4 net across the channel). That window gives no item, and the target
stops::

   PASS strict antenna: planted: 0 items, worst ratio 0.0 (at most 220)
   FAIL strict antenna planted: the report passes the planted window

Not checked
-----------

- The report's own verdict (``antenna_report.py``) at first read no ratio
  from the deck's tagged values (``[#sum_m1_m2] float: 303.88``) and failed
  the planted window only because its items carried none. It now reads
  them and fails it with "12 of 12 ratios over 220, worst 321.9". The whole
  tops' runs of 0 items were not affected, since they had no item to read.
- The deck ran on a window, not on the whole planted top. Nets cut at the
  window's edges lose wire and drivers, which the clean unplanted window
  shows caused no item here.
- Only one net was planted. Which of the other 1,055 partition-edge diodes
  the deck needs was not measured.
