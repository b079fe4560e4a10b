Clean rebuild 02: ``make signoff`` from a clean clone of commit 87fe458
=======================================================================

A fresh clone of commit 87fe458 (the keep-out halos of run slice-23 and the changed IR steps of the recipe, run
clean-rebuild-01), ``build/`` a link to an empty folder beside it, and ``make signoff`` run once on this machine,
beside other runs (a CI run and two sign-off runs for part of the time). It started at 22:01 UTC on 2026-12-25
and **completed, exit 0, in 112 minutes**.

==========================================  ==========  ===========================================================
step                                        ends at     result
==========================================  ==========  ===========================================================
slice: synthesis to views                   22:09       every stage's figures those of run slice-23
top: synthesis to the merged GDS            22:38       every stage's figures those of commit e6f8c31
``signoff run`` slice                       22:42       SIGNOFF PASS, 27 checks (``lock`` had nothing to judge in
                                                        the clone)
``signoff run`` top                         23:01       SIGNOFF OPEN, 28 checks, ``goals`` open (the die area)
``power_workloads.py``                      23:27       PASS, 96 items (see below)
IR, own analysis with point feeds, gated    23:33       OPEN: the four misses listed in ``signoff/pending``
IR, feeds along each pad                    23:39       PASS, 10 items
IR maps from the sign-off runs' voltages    23:40       sums 2.44% (VDD) and 2.42% (VSS) at 1.25 times full load
``four_state_sim.py``                       23:41       PASS, 30 items
``flat_timing.py``                          23:54       PASS, 20 items, the figures of run clean-rebuild-01
``check_scan_deselect.py``,                 23:55       PASS; 4 chains of the slice and 40 of the top flushed,
``check_scan_sim.py`` slice and top                     no wrong bit
==========================================  ==========  ===========================================================

Against the project's build folder (the layouts of run slice-23 and commit e6f8c31): the slice's placed and
final DEF, both levels' final DEF and netlist, and the slice's LEF, Liberty at SS, TT and FF and SPEF are byte
for byte the same; both GDS files are the same layout (KLayout's LayoutDiff); both sign-off reports have the
figures of runs slice-signoff-09 and top-signoff-13 but for the simulator's run time.

One difference from the README: the recipe ran the power script without the top's extracted parasitics, so it
estimated the top's wires from the placement and read 272.7 mW of standard-cell power at full load, 82.9 mW at
25% load (30.4%) and 9.2 mW idle (3.4%), 679.7 mW with the SRAM estimates, against the documented 274.0, 83.4,
9.4 and 681.0 mW, which come from the extracted top. From commit 9383559 the recipe passes
``--top-spef`` with the final extraction.

Times are the dates of each step's last file. The recipe of commit 9383559 was then applied in the same clone from the power step on, by hand with its
commands (the layouts and sign-off runs above unchanged), from 00:01 to 00:45 UTC on 2026-12-26, beside a CI run:

==========================================================  ==============================================
command                                                     result
==========================================================  ==============================================
``power_workloads.py --top-spef .../koeiachain_nhr.spef``   PASS, 96 items: 274.0 mW of standard cells at
(26 minutes)                                                full load, 83.4 mW at 25% load (30.4%), 9.35 mW
                                                            idle (3.4%); 681.0 mW with the SRAM estimates,
                                                            the README's figures
IR, own analysis, point feeds, through the pending gate     OPEN: top 2.70% (VDD) and 2.80% (VSS) against
(7 minutes)                                                 2.25%, sums 3.43% and 3.48% against 3%, each
                                                            listed; the slice 0.73% and 0.68% passes
IR, feeds along each pad (``--feed-step 1``, 7 minutes)     PASS, 10 items: top 1.98% and 2.24%, sums 2.71%
                                                            and 2.92%
IR maps from the sign-off runs' node voltages               top 1.86% and 1.88%, slice 0.58% and 0.54%, sums
                                                            2.44% and 2.42%; the maps equal the committed
                                                            ones byte for byte
==========================================================  ==============================================

The own analysis's figures on the extracted top lie 0.02 to 0.1 points above those of run clean-rebuild-01,
whose power run estimated the top's wires; the VSS rail with feeds along each pad comes within 0.01 points of
the top's share.
