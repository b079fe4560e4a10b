Clean rebuild 01: ``make signoff`` from a clean clone of commit 0247c57
=======================================================================

A fresh clone of commit 0247c57 in a folder of its own under ``/var/cache``, with ``build/`` a link to an
empty folder beside it, and ``make signoff`` run once, on this machine (15 cores, the layout stages pinned to
6 threads at the slice and 4 at the top). It started at 20:00 UTC on 2026-12-25 and stopped after 95 minutes
in the IR step.

The layouts
-----------

Every layout stage ran from the RTL: the slice from synthesis to its views in 9 minutes, the top from
synthesis through the fix stage to its merged GDS in 28. Each stage's figures were those of the runs that the
README cites (slice: placement +47.6 ps, clock tree 23,148 cells, route 0 violations and +1.4 ps, final +1.4 /
+10.6 ps; top: placement -36.22 ps, route -43.94 / -26.15 ps, fix stage to +0.65 ps). Compared with the
project's build folder (the layouts of run slice-21 and of commit e6f8c31):

==============================================  ==============================================
file                                            clean clone against the project's build folder
==============================================  ==============================================
slice and top final DEF and netlist              byte for byte the same
slice views: LEF, Liberty SS/TT/FF, SPEF,        byte for byte the same
netlist
top SPEF                                         the same but for its ``*DATE`` line
slice and top GDS                                the same layout (KLayout's LayoutDiff: no
                                                 difference in 226 and 459 cells); the bytes differ
                                                 in the cells' time stamps only
==============================================  ==============================================

The sign-off runs
-----------------

``signoff run signoff/nhr_slice.toml`` (5 minutes): SIGNOFF PASS, 27 checks passed. ``signoff run
signoff/koeiachain_nhr.toml`` (21 minutes): SIGNOFF OPEN, 28 checks passed, ``goals`` open (the die area).
Every figure of both report files equals that of runs slice-signoff-08 and top-signoff-12 except the
simulator's run time; the ``lock`` check had nothing to judge in the clone, which has no locked copy beside
it, and passed in both of those runs.

``scripts/power_workloads.py`` (26 minutes) passed its 96 items with the figures of run top-signoff-12.

Where it stopped
----------------

The recipe then ran ``scripts/ir_map.py`` in its own-analysis mode, which had not been run since the grid of
run top-22: the README's IR figures came from its ``--signoff-top``/``--signoff-slice`` mode, which draws the
maps from sign-off's node voltages and judges nothing. The own analysis failed::

  FIGURE top.VDD.full_load_drop_pct 2.143
  FAIL ir.top.VDD 2.679% 2.25%
  FAIL ir.top.VSS 2.698% 2.25%
  PASS ir.slice.VDD 0.726% 0.75%
  PASS ir.slice.VSS 0.681% 0.75%
  FAIL ir.sum.VDD 3.405% 3.00%
  FAIL ir.sum.VSS 3.379% 3.00%
  ir_map: FAIL (6 passed, 4 failed)

and ``make`` stopped there, so ``make signoff`` from a clean checkout did not complete on commit 0247c57.
It had also written the own analysis's maps over the committed ones in the clone's ``doc/images``.

The analysis feeds each bump at one point: the centre of each of its three 2 x 16 um pin shapes on M9, one on
each strap under the pad. Sign-off feeds over the whole pin shapes. With the feeds put 1 um apart along each
pin shape (16 points a shape, 2,352 a rail, in an experiment on a copy of the script), the same analysis
read:

==========================  ===================  ===================  ===================
figure, 1.25 x full load    point feeds          feeds along the pad  sign-off's voltages
==========================  ===================  ===================  ===================
top VDD / VSS               2.68% / 2.70%        1.97% / 2.12%        1.86% / 1.88%
slice VDD / VSS             0.73% / 0.68%        0.73% / 0.68%        0.58% / 0.54%
sum VDD / VSS (at most 3%)  3.41% / 3.38%        2.70% / 2.80%        2.44% / 2.42%
==========================  ===================  ===================  ===================

So most of the difference between the own analysis and sign-off at the top is the feed model: a point feed
drives a pad's current (about 29 mA, 9.5 mA a strap) through the strap under the pad from one node.

What changed
------------

The own analysis with point feeds stays as it is and is judged in ``make signoff`` through the pending gate;
its four misses stand in ``signoff/pending`` (``ir_map.ir.top.*``, ``ir_map.ir.sum.*``), with the figures that
the recipe of commit 9383559 reads on the top's extracted parasitics (run clean-rebuild-02). The figures here
come from a power run whose top wires were estimated from the placement, as the recipe of 0247c57 ran it.
``scripts/ir_map.py`` takes ``--feed-step UM`` for feeds along each pad, and ``make signoff`` runs that too,
judged with no pending row, and then draws the maps in ``doc/images`` from the two sign-off runs' node
voltages, as the README states. The own analyses' maps stay in the build folder. The recipe also flushes
the scan chains of both levels (``scripts/check_scan_sim.py``), whose figures the README gives.

The remaining steps of the recipe were run by hand in the clone, with the recipe's commands, after the IR
step had been rerun with the changed script: see the section below.

The rest of the recipe, by hand in the clone
--------------------------------------------

With the scripts and recipe of commit 87fe458 copied into the clone (the layouts and both sign-off runs left as
they were), the recipe's remaining commands were run one by one:

====================================================  ==========  ==================================================
command                                               time        result
====================================================  ==========  ==================================================
``pending_gate.py ir_map -- ir_map.py`` (point        6 min       OPEN: the four misses above, each listed in
feeds)                                                            ``signoff/pending``; the other 6 items pass
``ir_map.py --feed-step 1``                           6 min       PASS, 10 items: top 1.97% / 2.12%, sums 2.70% /
                                                                  2.80% at 1.25 times full load
``four_state_sim.py``                                 21 s        PASS, 30 items
``flat_timing.py --top-spef ...``                     13 min      PASS, 20 items: setup +0.65 ps and hold +0.23 ps
                                                                  at SS, hold +0.39 ps at TT and +0.01 ps at FF in
                                                                  functional mode; shift mode hold +0.76 / +0.39 /
                                                                  +0.01 ps
``check_scan_deselect.py ...``                        11 s        PASS
``check_scan_sim.py`` slice, top                      10 s        PASS: 4 chains in 1,340 cycles, 40 chains in
                                                                  1,362 cycles, no wrong bit
====================================================  ==========  ==================================================

Each figure is the one that the README gives for the layouts of run slice-21 and commit e6f8c31. A whole
``make signoff`` of the changed recipe from another clean clone is run clean-rebuild-02.
