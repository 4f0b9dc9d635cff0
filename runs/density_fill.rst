Metal density and fill
======================

The sign-off run of ``route2`` (``whole2``) ran the kit's DRC without its
density rules. Before turning them on we ran the kit's density deck alone
on the GDS of ``route2`` (KLayout, ``run_drc.py --density_only``, about six
minutes). It failed 13 rules, every one a minimum:

.. code-block:: text

   Violated rules are : {'M2.j', 'M3.j', 'AFil.g', 'M5.j', 'M5Fil.h', 'M1Fil.h',
     'M2Fil.h', 'M3Fil.h', 'M4Fil.h', 'TM1.c', 'TM2.c', 'M4.j', 'M1.j'}

The ``.j`` and ``.c`` rules are global minimums (35% on Metal1 to Metal5,
25% on TopMetal1 and TopMetal2, 35% on Activ), and the ``Fil.h`` rules ask
for 25% in every 800 x 800 um window. The GDS held filler cells but no
metal fill, and routing alone gives 7.5% to 24.5%. The windows that failed
lay over the macro column and the east strip (Metal2, Metal4, Metal5) and
the west part (Metal1, Metal3), where the routing is thinnest.

The cause is the missing fill, so ``flow/metal_fill.py`` now adds it to the
merged GDS in the final stage. It takes the area more than 0.5 um from
every drawn shape, less 0.5 um more on each side to drop anything narrower
than 1 um, and cuts it into squares on a fixed grid. A first try with
fixed 2 x 5 um boxes reached only 22 to 32% on Metal2, Metal3 and Metal5,
because the free area between routes is narrow and broken up.

The first version that passed the density deck (``06d85f2``) kept every
piece of free area inside each square. The whole sign-off run ``whole3``
on it passed every check up to LVS, but the kit's extra DRC rules, which
sign-off runs as well, found 1,892 markers on the fill itself:

.. code-block:: text

   M2Fil.a1 697   M2Fil.b 465   M3Fil.a1 464   M3Fil.b 177
   M4Fil.a1  38   M4Fil.b  23   M5Fil.a1  26   M5Fil.b   2

These rules ask for 1 um of width and 0.42 um of space, measured across
corners. A piece with an inner corner, or two pieces left on either side of
a narrow neck, breaks them although every piece is 1 um wide along the
axes. We stopped ``whole3`` there. The fill now keeps one rectangle in each
square, the largest that the free area holds, at least 1 um both ways
(``3add002``). Squares are 4.4 um with 0.6 um between them on Metal1 to
Metal3 and 4 um with 1 um between them on Metal4 and Metal5, which keeps
those sparse layers near 50%, under the maximum of 60%. The kit's full
rule deck (``sg13g2_maximal.drc``) run on two 350 x 300 um windows of the
new GDS, one over the east strip and one over the updater, found no marker
on any layer more than 8 um inside the window's edge.

.. list-table:: Global density, kit's density deck, before and after the fill
   :header-rows: 1

   * - layer
     - minimum
     - ``route2`` without fill
     - with fill (``3add002``)
   * - Metal1
     - 35%
     - 24.53%
     - 45.10%
   * - Metal2
     - 35%
     - 15.25%
     - 40.24%
   * - Metal3
     - 35%
     - 17.43%
     - 43.81%
   * - Metal4
     - 35%
     - 17.85%
     - 49.50%
   * - Metal5
     - 35%
     - 7.54%
     - 49.08%
   * - TopMetal1
     - 25%
     - 12.85%
     - 50.07%
   * - TopMetal2
     - 25%
     - 0.00%
     - 0.00%
   * - Activ
     - 35%
     - 29.78%
     - 29.78%
   * - GatPoly
     - 15%
     - 18.42%
     - 18.42%

With the fill, the deck fails only two rules, both global:

.. code-block:: text

   Violated rules are : {'AFil.g', 'TM2.c'}

No window rule fails. The two remaining rules are ones the block cannot
meet by itself. TopMetal2 belongs to the chip, which draws its grid there.
Activ fill may not cover a cell, and the area outside the rows and macros
is about 0.22 mm2 (7.7% of the die), so fill there could add under 4%. Both
are judged again over the whole chip. The fill is in the GDS alone, so
extraction and timing do not see it.
