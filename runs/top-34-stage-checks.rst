Top: the stages stop on their own checks
========================================

Commits ce8300a to 0b7e226, on a machine whose build folder started empty: both levels rebuilt from synthesis
with ``make signoff``. The flow's stages and CI now stop on results they used to print and pass over: every
wiring check of the top's routing stages, the router counts of the top's routed edits, the antenna and router
checks of both final stages (``flow/checks.tcl``), and in CI the database check on the top's routed DEF of the
route stage (``--routed``), with pending rows keyed by exact item. Three runs of the top's later stages
followed, each stopped by a new check, until the flow passed them all.

What the new checks found
-------------------------

=====================================  =================================================================
check                                  finding and mend
=====================================  =================================================================
database check on ``9_route.def``      16 open supply pins: the eight clock-gate copies
(CI, ``--routed --built``)             ``u_dispatch.u_write_gate.u_icg_far0`` to ``far7``, which the
                                       clock-tree stage makes with odb calls, had no VDD or VSS until the
                                       final stage's ``global_connect``. The clock-tree stage now connects
                                       them (``flow/top/cts.tcl``). Unrouted nets: 0. After the mend the
                                       check passes; the route stage's figures are unchanged (setup
                                       -43.94 ps, hold -26.15 ps, tns -546.62 ps, 0 router violations)
wiring check after the fix stage       2 faults, rings of wire: ``scan_enable56202`` on M2 at
                                       (7.137, 382.167) and ``scan_enable56246`` on M3 at
                                       (11.961, 386.364) um, in the west strip. Both nets belong to the
                                       scan_en tree, which ``flow/top/scan_tree.tcl`` keeps from repair
                                       (``dont_touch``); the fix rounds' routes of changed nets close
                                       the rings (the router's summary in the fix log counts 1, then 2
                                       loops that it does not count as violations)
=====================================  =================================================================

The rings were in the layout signed off before. The flow of commit 24d1b8b, rebuilt beside this run in a
build folder of its own, printed ``wiring faults 2`` with the same two rings in its fix and final logs and went
on; its final DEF is the layout of commit e6f8c31 that runs top-signoff-12 and top-signoff-13 judged. Sign-off's
drc and lvs checks passed that layout: a ring is redundant metal on one net, no short and no open.

The mend of the rings, in three tries:

1. The router's finishing pass (the hook ``wiring_mend`` in ``tools/pnr_hooks.tcl``) at the end of the
   fix stage: it opened nothing, and the stage stopped on its wiring check (2 faults).
2. The same pass at the start of the final stage, on the database read afresh: it opened nothing, and the final
   stage stopped on its wiring check.
3. Experiments on the fix stage's database outside the flow: read as DEF (which carries no ``dont_touch``) the
   pass opened both rings (two windows solved) and the router's rule check stayed clean; read as a database it
   opened nothing, and with the ``dont_touch`` flags of the 812 nets that carry them cleared it opened both. The
   fix stage now clears those flags for the pass and sets them again after it, then stops on any wiring fault
   left (``flow/top/fix.tcl``): 0 faults.

The pass reports 6 markers left on every routed top tried, clean or not, where the router's own rule check
(``detailed_route -check_only``) finds none and sign-off's drc passes; the count is printed and not judged
(``tools/README.rst``, layout hooks).

Result
------

The fix stage repeated the steps of run top-33 to the figure (rounds 1 and 2 kept, round 3 undone, threshold
trims, round 4 undone, nine register trims: setup +0.7 ps and hold 0.0 ps on its exact figures; 803 delay cells,
30 repeaters, 19 trims). The final stage: 0 antenna violations, 0 router violations, 0 wiring faults.

Against the final DEF of commit 24d1b8b's flow (the layout of commit e6f8c31): the COMPONENTS and PINS sections
are the same byte for byte, and of the 63,879 nets all but the two ring nets have the same wiring. The slice's
final DEF, netlist, LEF and Liberty views are the same as those of commit 24d1b8b's flow.

CI on a clean clone of commit ce8300a passed in 21.0 minutes, beside the fix stage: the top's database check on
``9_route.def`` (0 unrouted nets, 0 open supply pins), its route stage through the gate (OPEN, the setup and
hold rows), and the new bad cases in ``tests/run_cases.sh``, each failing as expected.
