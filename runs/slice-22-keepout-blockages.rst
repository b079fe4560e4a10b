Slice: keep-outs as placement blockages
=======================================

The third attempt at keep-outs around the slice's SRAM macros (the first two, instance halos of 0.5 um at
placement densities 0.72 and 0.62, are in run slice-21). Built by hand in the slice's build folder from the
layout of run slice-21 and not kept: the folder was restored afterwards, and nothing of it is committed.

The change
----------

At the end of the placement stage (``flow/slice/place.tcl``), after the last legalization, a ring of hard
placement blockage 0.5 um wide (``MACRO_HALO``) around each of the 13 macros, clipped to the core: 52
rectangles, which ``scripts/check_floorplan.py`` would take as the keep-outs. The floorplan already cuts the rows
there (the taps' halo): none of the placed DEF's 2,040 rows overlaps a ring, and in the final DEF of run
slice-21 no cell lies within 0.5 um of a macro. So the rings hold no cell and ought to move none; they would
make the keep-out explicit in the DEF and bind every later legalization, as the rings round the slices do at
the top.

Result
------

========================================  =====================  =====================
figure                                    slice-21               with the rings
========================================  =====================  =====================
placement, setup at SS                    +47.6 ps               +47.6 ps (the same)
clock tree: cells, setup at SS            23,148, +22.4 ps       23,173, +27.2 ps
global route after repair, setup          -35.3 ps               -2.8 ps
detailed route                            0 violations           15 left, stopped
                                                                 (the count fell too
                                                                 slowly)
final: router violations, setup, slew     0, +1.4 ps, 0          6, +5.1 ps, 3
========================================  =====================  =====================

Figures are the flow's own stage reports at SS (slew: pins over the limit). The clock tree stage reads the
blockages (25 more cells, placed elsewhere), and from there the layout differs.
The six violations that the final stage left are a V3 cut spacing at (130.6, 154.0) and shorts on M5 at (43.7,
153.3) and (48.7, 153.7) and on M3 at (133.2, 70.4), (134.1, 153.6) and (135.6, 69.9) um: the mouths of channels
1 and 3 under the write band and channel 3 between the upper and lower macros, the same three places where both
halo attempts stalled.

What it shows
-------------

The keep-outs themselves hold no cell. What fails is the detailed route at three places, which closes for the
layout of run slice-21 and for no perturbation of it tried so far: halos, a lower density, and now a clock tree
that differs by 25 buffers. The next step is more routing room there (wider channel mouths under the write band,
and channel 3 where it passes between the macro rows), which changes the outline and with it the top. The slice
stays as in run slice-21 (SIGNOFF PASS), and the pending row stays with this attempt added.
