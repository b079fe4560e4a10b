Top: register trims, the fix stage's last step
==============================================

Commit e6f8c31. The fix stage ran from the ECO database of commit 9195896, unchanged, and repeated its steps
to the figure (rounds 1 and 2 kept, round 3 undone, ten threshold trims, the round after them undone: setup
-1.5 ps, hold -0.7 ps on the exact figures). It then ran its new last step, the register trims
(``flow/top/register_trims.tcl``), and the final and GDS stages followed. Figures are the stage's exact
timing (each corner and mode in an OpenROAD session of its own), which sign-off's slack check repeated to the
0.001 ps (``signoff run --only slack,electrical``, below).

Why a new step
--------------

The nine endpoints left by run top-32 end at registers whose paths have nothing left to trim:
``gen_port[7].u_queue.full`` misses setup by 1.5 ps through a path of super-low-threshold cells only;
``gen_port[2].u_queue.full`` and ``nonempty`` miss hold by up to 0.66 ps on an input whose gates its setup paths
share; four registers in large clock groups (queue entries and a write-assembler register) miss hold at FF by
under 0.4 ps; a queue's clock-gate enable misses setup by 0.06 ps. What still moves at each is its own capture
clock: the skew stage left delay cells in front of many registers' clock pins that serve that register alone,
and every register and clock gate exists in three thresholds of one footprint.

The step
--------

For each endpoint that still misses at a register or clock-gate input, the step tries sets of one or two
changes among the register's own clock delay cells (the chain of single-load small buffers in front of its
clock pin) and the register itself:

- a clock delay cell in another threshold, or the hold buffer of the same footprint (``HB2xp67``, whose pins
  contain the small buffer's pin spines, where the router's vias land: on the final top all 11,235 vias on
  those cells' outputs lie on the spine, so the wires stay connected);
- the register or clock gate in another threshold.

The platform keeps the hold buffers out of synthesis and repair (its dont-use list bars the ``*xp*`` cells, and
the flow's stages keep that list); the step names them itself, as cells of the kit's libraries with layouts and
views at every threshold, and the layout checks of run top-signoff-12 (drc, lvs) pass with them.

Each set is judged on every tracked endpoint that it moves (the register's inputs, the endpoints behind its
outputs, and for a clock gate the registers behind it and theirs): the estimate of each is its exact slack moved
by the session's slack, and for a path the register launches by no more than the session's path through the
register's output moved, as for the threshold trims. The set with the best worst margin wins (a set of two must
win by 0.25 ps over a set of one). Endpoints beyond the window (15 ps) may lose up to 12 ps, or more where the
session still reads them beyond the window: the first form refused every register threshold because a register's
scan input, with some 530 ps of setup slack in functional mode, lost 12.3 ps. The exact figures are then taken
again, and the step is taken back if it loses on them.

Result
------

Nine cells changed (``reports/fix_trims.tsv`` in the build folder), no wire:

==========================================  =====================================  =============================
endpoint (side, corner)                     change                                 worst margin of its endpoints
==========================================  =====================================  =============================
gen_port[7].u_queue.full (setup, SS)        its 4th clock delay cell to HB2xp67    -2.03 to +2.16 ps
                                            (low threshold)
gen_port[2].u_queue.full (hold, FF)         its clock delay cell one threshold     -0.66 to -0.15 ps
                                            faster (R to L)
gen_port[2].u_queue.entry1[35] (hold, FF)   register L to SL                       -0.36 to +1.54 ps
u_write_assembler.part[1] (hold, FF)        register SL to R                       -0.19 to +2.90 ps
gen_port[15].u_queue.entry1[33] (hold, FF)  register L to R                        -0.17 to +0.95 ps
gen_port[2].u_queue.nonempty (hold, TT)     its clock delay cell R to L            -0.15 to +0.20 ps
gen_port[14].u_queue.entry1[41] (hold, FF)  register L to R                        -0.12 to +1.60 ps
gen_port[3] entry-0 clock gate, copy 2      its clock delay cell to HB2xp67, SL,   -0.56 to +4.03 ps
(setup at the enable, SS)                   and the gate R to L
==========================================  =====================================  =============================

Exact figures after the step: setup +0.65 ps at SS (``gen_port[2].u_queue.entry0[8]``), hold +0.23 ps at SS,
+0.30 ps at TT and +0.013 ps at FF (``u_result_port6.out_data[342]`` at its scan input, unchanged by the step);
no endpoint misses in either mode at any corner. Sign-off on the final database (``signoff run --only
slack,electrical``): electrical passes; slack passes every item in both modes at SS, TT and FF with the same
figures, and failed only on its pending row, which nothing failed under any more and which this commit removes.
The whole sign-off run of this layout is run top-signoff-12.

The same step on the final database of 9195896 alone, in a session by hand before it went into the stage, chose
the same nine changes and read the same figures; it is how the scan-input rule above was found.

What it costs
-------------

Two hold buffers now stand in the clock tree. The capture clock of ``gen_port[7].u_queue.full`` comes 8.7 ps
later at SS: its setup went from -1.53 to +7.18 ps and its hold at SS is +4.92 ps. The clock gate's enable went
from -0.06 to +21.5 ps of setup, its hold keeps +16.9 ps at FF, and the registers behind it keep positive slack
on the exact figures. ``gen_port[2].u_queue.full`` keeps +4.08 ps of setup with hold +5.03 ps at SS and +1.35 ps
at FF (figures of sign-off's slack check on the final database). Whether the port registers stay within the
skew limit is read in run top-signoff-12. The step decides on the sessions' estimates as the threshold trims
do, and the exact figures decide whether it stays. The hold margin left at FF is small: +0.013 ps, at one scan
input that the step did not touch.
