Slice: keep-outs as halos set after placement
=============================================

The fourth attempt at keep-outs around the slice's SRAM macros, after hard halos from the floorplan at two
placement densities (run slice-21) and rings of placement blockage after placement (run slice-22). Commit
2329c7f; kept.

Finding the cause
-----------------

The three earlier attempts had all left the detailed route with violations at the same three crowded places
(the mouths of channels 1 and 3 under the write band, and channel 3 between the upper and lower macros), and
the open question was whether the keep-outs hurt the router itself or only led it to another layout. Two
experiments on the databases of run slice-21, in build folders of their own and not committed, answered it:

==================================================  ==========================================================
experiment                                          result
==================================================  ==========================================================
halos of 0.5 um added to the clock tree stage's      the route stage gave the figures of run slice-21 exactly
database, then the route stage                       (0 violations after the first detailed route; setup +1.4
                                                     ps, hold +2.0 ps, 25,006 cells, 3,320.4 um2)
halos of 0.5 um added to the placed database, then   the clock tree stage's DEF equals that of run slice-21
the clock tree stage                                 but for the 13 HALO statements (23,148 cells, +22.4 ps)
==================================================  ==========================================================

So the router and the tree builder are indifferent to the halos. What moved the earlier layouts is the
global placer, which takes a halo set in the floorplan as part of the macro: the density it then finds at
the channel mouths differs, and the detailed route at those three places closes for the placement of run
slice-21 and not for the others (2,576 and about 2,340 violations with halos from the floorplan). Rings
of placement blockage moved the clock tree instead (run slice-22).

The change
----------

``flow/slice/place.tcl`` now sets the hard halo (``MACRO_HALO``, 0.5 um on every side of each of the 13
macros) at the end of the placement stage, after the last legalization, and checks the placement again.
The floorplan already cuts the rows and taps back by the same width, so the global placer sees the same free
area around each macro as before, and the halos hold no cell. From there on the database and the DEF carry
them, and every later legalization (the clock tree, the repairs after global and detailed routing, the
routed repair) honours them.

Result
------

``make final-nhr_slice views-nhr_slice`` on 6 threads (about 21 minutes of CPU) in a build folder holding
the floorplan of run slice-21, and again in the project's own build folder:

==================================  ==========================  ==========================
figure                              slice-21                    slice-23
==================================  ==========================  ==========================
place: setup, hold at SS            +47.6 ps, +2.7 ps           the same
clock tree: cells, setup            23,148, +22.4 ps            the same
route: violations, setup, hold      0, +1.4 ps, +2.0 ps         the same
final: setup, hold, cells           +1.4 ps, +10.6 ps, 25,014   the same
final DEF                           no HALO                     13 HALO statements, no other difference
netlist, LEF, Liberty SS/TT/FF,     --                          byte for byte those of run slice-21
SPEF of the views
floorplan check, keep-out items     26 fail                     26 pass (halo 0.5 um each side, 0 cells)
==================================  ==========================  ==========================

``scripts/check_floorplan.py nhr_slice build/nhr_slice/place.def flow/slice.mk`` passes 56 items and fails
one, the utilization (28.7% against 66%, its own pending row). The keep-out row is taken out of
``signoff/pending``.

What it does not change
-----------------------

The detailed route at the three crowded places still closes for this placement only: any change that moves
the global placement there must be judged by a detailed route. The halos are set after the global placement,
so that placement is steered around the macros by the rows that the floorplan cuts back, not by the halos.

Sign-off
--------

In the project's build folder the rebuild gave the same files as in the experiment's folder (final DEF and every
view). The slice's whole sign-off run (slice-signoff-09) and its release run (slice-release-02) give SIGNOFF
PASS with the figures of run slice-signoff-08; the top, whose inputs from the slice did not change but for the
GDS's time stamps, was merged again and signed off in run top-signoff-13 with the figures of run
top-signoff-12.
