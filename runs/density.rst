Metal density of both levels
============================

The block is handed over without fill, and sign-off checks no density. We
ran the kit's density rules on each level's GDS with the kit's own DRC
runner in density-only mode. The top's GDS holds the four partitions and
all SRAMs merged in, so its figures are those that the chip's density check
will see over the block's area. The partition's GDS is the one that the
top's rebuild streamed again from the signed-off partition layout. The
top's is the rebuilt top with the scheduler change (1,729.92 x 4,010.58 um),
streamed from the same DEF as the runs of the record "Top static IR drop
with a chip feed".

Rules
-----

The deck judges each layer over the whole layout, and Activ and Metal1 to
Metal5 also in windows of 800 x 800 um placed every 400 um, with extra
windows along the north and east edges. Neither GDS has a placement
boundary, so the deck takes the layout's extent as the area.

.. list-table::
   :header-rows: 1

   * - layer
     - global min (%)
     - global max (%)
     - window min (%)
     - window max (%)
     - rules
   * - Activ
     - 35
     - 55
     - 25
     - 65
     - AFil.g, g1, g2, g3
   * - GatPoly
     - 15
     -
     -
     -
     - GFil.g
   * - Metal1 to Metal5
     - 35
     - 60
     - 25
     - 75
     - M1.j, M1.k, Mn.j, Mn.k, MnFil.h, MnFil.k
   * - TopMetal1, TopMetal2
     - 25
     - 70
     -
     -
     - TM1.c, TM1.d, TM2.c, TM2.d

The deck also checks LBE (at most 20%) and the slits of metal plates wider
than 35 um (Slt.i). Neither level has LBE, and no plate broke Slt.i.

Results
-------

.. list-table:: Density (%) against the kit's limits
   :header-rows: 1

   * - layer
     - partition
     - top
     - worst window at the top
     - failed at the top
   * - Activ
     - 36.50
     - 35.12
     - within limits
     -
   * - GatPoly
     - 17.64
     - 18.16
     - no window rule
     -
   * - Metal1
     - 33.87
     - 32.25
     - within limits
     - M1.j
   * - Metal2
     - 21.51
     - 20.86
     - 15.03 (34 of 40 windows below 25)
     - M2.j, M2Fil.h
   * - Metal3
     - 25.19
     - 24.57
     - 19.22 (28 of 40)
     - M3.j, M3Fil.h
   * - Metal4
     - 24.05
     - 24.23
     - 17.38 (30 of 40)
     - M4.j, M4Fil.h
   * - Metal5
     - 23.48
     - 22.85
     - 14.83 (34 of 40)
     - M5.j, M5Fil.h
   * - TopMetal1
     - 5.79
     - 9.48
     - no window rule
     - TM1.c
   * - TopMetal2
     - 0.00
     - 13.78
     - no window rule
     - TM2.c

The partition failed the same global rules, M1.j to M5.j, TM1.c and TM2.c,
and the runner printed for the top:

.. code-block:: text

   Violated rules are : {'M5.j', 'M4.j', 'TM1.c', 'M5Fil.h', 'M2.j', 'M3.j',
                         'M3Fil.h', 'M4Fil.h', 'TM2.c', 'M2Fil.h', 'M1.j'}

Every failed rule is a minimum. No layer and no window is over a maximum,
so nothing here is beyond the reach of fill. The worst window of each metal
is the same one, (399.76, 2799.78) to (1199.76, 3599.78) um. It lies mostly
over the standard cells in the south of the north strip, below the header
SRAMs, and takes in the north edge of the top partition. Activ meets its
global minimum by only 0.12 points at the top.

Fill for the chip
-----------------

The chip must add metal fill over the block on every metal layer:

.. list-table:: Fill to reach the global minimum over the top's 6,940,288 um2
   :header-rows: 1

   * - layer
     - to reach (%)
     - at least (um2)
   * - Metal1
     - 35
     - 190,800
   * - Metal2
     - 35
     - 981,600
   * - Metal3
     - 35
     - 724,000
   * - Metal4
     - 35
     - 747,100
   * - Metal5
     - 35
     - 843,300
   * - TopMetal1
     - 25
     - 1,077,000
   * - TopMetal2
     - 25
     - 778,600

The fill must also bring every 800 um window to 25% on Metal2 to Metal5,
which takes about 10 points of Metal2 and of Metal5 in the worst window, so
it must go where the metal is sparsest and not only where there is room.
Activ and GatPoly need no fill over the block. Fill adds capacitance to the
signal nets, so the block's timing must be checked again with the chip's
fill in place.

Commands
--------

``make density`` runs ``density-strip`` and ``density-top`` from
``scripts/density.mk``. Each calls the kit's ``run_drc.py`` with
``--density_only --density_thr=4`` on ``build/LEVEL/final.gds``, with a run
folder ``build/density/LEVEL``, and writes ``summary.txt`` (each layer's
density and the failed rules) and ``markers.txt`` (each marker's rule,
density, limit and window). The target fails while a rule fails, which it
will until the chip's fill is in. The partition took 4 minutes and the top
30 minutes.

What was not checked
--------------------

- The partition is 699.9 um high, less than a window, and the deck places
  no window that does not fit inside the layout. So its windows were not
  checked on their own. At the top the windows cover the partitions.
- The deck reports a window only where it breaks a rule, so for a rule
  without markers we know only that every window is within its limit.
- The figures are the block's alone. The chip's own figures will also
  count the pads, the core ring and the other blocks.
- No fill was generated, so neither its DRC nor its effect on timing was
  checked.
