Chip fill for the density rules
===============================

The sign-off run of the chip GDS of run chip-route-2 failed the kit's density
rules: global GatPoly at 11.04% against 15% (GFil.g), global Metal2 at 33.35%
against 35% (M2.j), and 39 windows of 800 x 800 um below 25% on Metal1 to
Metal5 (M1Fil.h to M5Fil.h). The kit's filler script had run with ``-rd
no_activ``, so it drew no GatPoly fill, and its metal squares stand on a
fixed grid and each needs a free square of 1.84 um or more, which the routed
areas rarely leave.

The GDS stage now adds a GatPoly strip to every Activ fill square and a second,
denser metal fill. This run applied the stage's fill commands to the merged GDS
of run chip-route-2 (``6_1_merged.gds``) and ran the kit's density deck on the
result, each tool on one thread.

Fill
----

The stage fills in three steps after the merge:

.. list-table::
   :header-rows: 1

   * - Step
     - Layers
     - Where
     - Shapes
   * - kit's ``filler.py -rd no_activ``
     - Metal1 to TopMetal2
     - inside the seal ring
     - the kit's squares
   * - ``flow/chip/fill_front_end.py``
     - Activ, GatPoly
     - outside the outline of every cell that draws a front-end layer, 1.1 um
       away
     - a 3.4 um Activ square on a 5 um grid, with a 4.2 x 2.0 um GatPoly strip
       across it
   * - ``flow/chip/fill_metal.py``
     - Metal1 to Metal5
     - inside the pad ring, outside the outlines of the slices, memories and
       pads
     - pieces of the free area, at most 4.58 um and at least 1.0 um wide

The GatPoly strip ends 0.4 um past its square (GFil.j asks 0.18 um), and
strips stand 0.8 um apart (GFil.c). Each strip is at least 1.5 um from a cell
outline, where GFil.d and GFil.e ask 1.1 um.

The dense metal fill keeps 0.42 um from every shape of its layer, the kit's
fill included (MFil.b, MFil.c), and 1.0 um from TRANS. The free area is cut by
0.42 um lines on a 5 um pitch, so that no piece is wider than 5 um (MFil.a2),
and everything narrower than 1.0 um is removed (MFil.a1). Where that removal
splits a piece at a narrow neck, the two parts can come closer than 0.42 um,
so the pieces that break the width or spacing rule after it are dropped. The
band between the pads and the seal ring gets no dense fill. It already holds
the kit's fill beside the pads' metal, and the windows at the die's edge would
come close to the 75% limit with more.

.. code-block:: text

   fill: 1.671 mm2 free of 7.268 mm2 inside the seal ring
   fill: 62015 Activ squares, 0.717 mm2
   fill: 62015 GatPoly strips, 0.521 mm2
   fill: 251 macro, pad and slice outlines kept out
   fill: 2.068 mm2 outside the macros of 4.541 mm2 inside the pad ring
   fill: Metal1 55045 pieces, 0.430 mm2 in 0.713 mm2 free, 37 s
   fill: Metal2 63126 pieces, 0.422 mm2 in 0.829 mm2 free, 17 s
   fill: Metal3 69910 pieces, 0.580 mm2 in 0.858 mm2 free, 9 s
   fill: Metal4 80572 pieces, 0.765 mm2 in 1.065 mm2 free, 9 s
   fill: Metal5 81625 pieces, 0.749 mm2 in 1.021 mm2 free, 8 s

The kit's metal fill took 574 s, the Activ and GatPoly fill 20 s and the dense
metal fill 85 s. The final GDS grew from 114 to 143 MB.

Density
-------

The kit's density deck (``density.drc``, deep mode) ran on the filled GDS in
1,064 s. Its windows are 800 um wide and step by 400 um. The windows that pass
are not reported by the deck, so the lowest and highest window of each layer
were measured on the same grid, and agree with the deck's figures for every
failing window.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - chip-route-2
     - fill-1
   * - AFil.g, global Activ
     - 35 to 55%
     - 39.87%
     - 39.87%
   * - GFil.g, global GatPoly
     - 15% or more
     - 11.04% (fail)
     - 17.83%
   * - M1.j to M5.j, global Metal1 to Metal5
     - 35 to 60%
     - 40.11, 33.35 (fail), 41.20, 42.25, 43.03%
     - 45.71, 38.84, 48.75, 52.22, 52.78%
   * - M1Fil.h, lowest window, windows below 25%
     - 25%
     - 24.11%, 1
     - 29.77%, 0
   * - M2Fil.h
     - 25%
     - 14.39%, 16
     - 16.17%, 4
   * - M3Fil.h
     - 25%
     - 15.22%, 11
     - 19.37%, 4
   * - M4Fil.h
     - 25%
     - 17.22%, 7
     - 19.75%, 2
   * - M5Fil.h
     - 25%
     - 21.04%, 4
     - 29.15%, 0
   * - M1Fil.k to M5Fil.k, highest window
     - 75%
     - 46.99, 41.52, 50.24, 51.33, 51.22%
     - 53.64, 48.98, 60.05, 66.26, 67.69%
   * - markers
     - 0
     - 41
     - 10

Windows over the slices
-----------------------

The ten markers left are four windows, each with four fifths of its area
inside the slices:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Metal2
     - Metal3
     - Metal4
   * - 400, 400 to 1200, 1200
     - 20.36%
     - 24.14%
     - passes
   * - 400, 800 to 1200, 1600
     - 16.94%
     - 19.85%
     - 20.24%
   * - 1600, 400 to 2400, 1200
     - 20.01%
     - 23.66%
     - passes
   * - 1600, 800 to 2400, 1600
     - 16.17%
     - 19.37%
     - 19.75%

Inside a slice, Metal2 covers 11 to 15%, Metal3 about 12% and Metal4 about
10%, the kit's fill included. In the window from 1600, 800 to 2400, 1600 the
area outside the slices is about 87,000 um2, and Metal2 would need another
56,500 um2 there, more than the free area holds. These windows can pass only
with fill inside the slices' outlines, drawn either at the chip level or in
the slice's own GDS.

A trial of the dense fill that also filled inside the slices (and in the band
outside the pad ring) passed every window rule, but it raised the global
Metal4 and Metal5 densities to 64.88% and 65.36%, over the 60% limit of M4.k
and M5.k. A fill inside the slices would have to be limited to Metal2 to
Metal4 and stop at a target density.

Checks of the fill
------------------

The kit's main deck and its extra rule set (``sg13g2_maximal.drc``) ran on six
clips of the filled GDS: the core's corner beside a slice, the gap between two
slices beside a memory, the north band of standard cells, the seal ring beside
a pad, the corner of the pad ring, and a memory's top edge beside a slice.
Apart from markers where the clip cuts shapes, the clips are clean of every
fill rule. The pad clip shows Pad.d1R and Pad.kR, recommended rules broken by
the kit's bond pad and I/O cell themselves. The fill tables of the main deck
(activfiller, gatpolyfiller, metalnfiller) ran on the whole chip in 679 s,
with no marker. The extra rule set's width, spacing and end cap rules for the
Activ, GatPoly and Metal1 to Metal5 filler were run on the whole chip as a
short KLayout script, with no marker either.
