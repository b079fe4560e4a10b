Top grid: one M8 and M9 mesh, denser M7, bump pads as supply pins
==================================================================

The third whole sign-off of the top (run top-signoff-03) read 4.67% (VDD) and 3.96% (VSS) of static
drop at full load against 1.8%. Its M9 straps lay only under the bump columns, 100 um apart for each
net, and the check fed them over their whole length as the top's pins. With each slice at 80 mW, the
M8 straps then carried every slice's current up to 50 um sideways, and 75 um at the east and west
edges, to the nearest column of their net.

The new grid makes M9 and M8 one mesh of both nets over the whole die, 2.0 um straps every 6.0 um a
rail, with M7 straps 0.544 um wide every 3.6 um a rail (10.8 before). The bumps now alternate along
rows and columns, and the top's supply pins are the pieces of M9 strap under each 16 um pad (147 pin
shapes a rail), so that the check feeds the grid only where bumps land. All sizes derive from the die,
the bump pitch and the slices' positions (``flow/top.mk``, grid settings).

Variants were built by the router's grid generator on the placed top of run top-14 and solved with the
check's resistances, the slices at 79.6 mW on their pins and the top's cells at 82 mW spread by area
(worst drop, full load, slice pins 0.288 um wide):

==================================================  ==========  ==========
M8 and M9 a rail, M7 a rail                          VDD         VSS
==================================================  ==========  ==========
before, fed over the whole M9 straps                32.7 mV     27.7 mV
1.6 um every 10 um, M7 0.544 every 10.8 um           28.0 mV     28.2 mV
1.6 um every 5.2 um, M7 every 10.8 um                20.2 mV     19.1 mV
1.6 um every 5.2 um, M7 every 5.4 um                 12.7 mV     16.1 mV
1.6 um every 5.2 um, M7 every 3.6 um                 12.6 mV     13.8 mV
2.0 um every 6.0 um, M7 every 5.4 um                 12.1 mV     15.3 mV
2.0 um every 6.0 um, M7 every 3.6 um (committed)     11.8 mV     12.9 mV
2.0 um every 6.0 um, M7 every 2.7 um                 11.7 mV     10.8 mV
==================================================  ==========  ==========

Fed over whole M9 straps the mesh of the committed kind drops about 6 mV, so the spread from the pads
takes the other half. The check takes the current of each slice pin strap at its middle, so the drop
at a slice moves by 1 to 2 mV with the place of the nearest M7 strap, which is why column A and column
B differ. Slice pins 0.416 um wide gained about 1 mV but broke the slice's routing (run slice-19).
M7 every 2.7 um would block over half of M7 and was left out.

``make final-koeiachain_nhr`` (commit 5351842, 4 threads) with the slice of run slice-19, then
``signoff run signoff/koeiachain_nhr.toml --only ir`` and ``--only drc,routing``, each in its own
folder. No whole sign-off of the slice exists in this build, so the check gave the slices no power
(89 mW in all)::

  OPEN  ir   fail drop/VSS: 1.8789 % (at most 1.8), 13.2 mV at rebuffer12635 (342.603, 14.31)
             VDD 1.66%; VDD over its 147 pin shapes on M9; VSS over its 147 pin shapes on M9

The check's own scripts were run again with each slice at its run's 79.9 mW (728 mW in all):
VDD 1.75% (12.3 mV at output16617, 348.975, 388.26) and VSS 1.97% (13.8 mV at rebuffer12635). The
slices read 11.6 to 11.9 mV (VDD) and 5.0 to 12.9 mV (VSS). Both worst nodes are cells of the east
strip at the die's edge, which the top's own M5 straps every 5.4 um reach as the slice's channels
were reached before run slice-19.

=======================================  ==========================  ============================
figure                                   top-signoff-03              this run
=======================================  ==========================  ============================
IR drop VDD, full load                   4.67%                       1.75%
IR drop VSS, full load                   3.96%                       1.97%
IR drop VDD / VSS at 1.25 x full load    5.8% / 5.0%                 2.20% / 2.46%
top plus slice at 1.25 x full load       not summed                  2.72% / 2.96%
global route, gcell edges over capacity  269 (run top-14)            2,599
router violations, wiring faults         0, 0                        0, 0
routing check                            passed                      passed (6 of 6)
final WNS / TNS / hold, SS (flow)        -118.5 / -33,744 / -7.7 ps  -224.2 / -100,850 / -24.1 ps
=======================================  ==========================  ============================

The drop of each rail, top and slice together, stays within the specification's 3% at 1.25 times
full load, but the top alone misses its 2.25% share on VSS (2.46%) and, by 0.17 points, its 1.8% at
full load. The maps in ``doc/images`` are drawn from these node voltages.

Timing fell from -118.5 to -224 ps. A control run with the old top grid and the same new slice views
(outside the project tree) read -135.5 / -148,908 / -61.8 ps (WNS, TNS, hold) after routing and
-135.4 / -148,851 / -73.2 ps after the ECO stage, against -122.9 / -103,678 / -33.7 and -161.1 /
-168,762 / -49.2 ps with the new grid. Most of the loss against run top-14 (-96.6 ps routed) therefore
follows the new slice views, and the grid's own share lies within the difference between the two
runs. The denser M7 does show in global routing, with 2,599 gcell edges over capacity against 597
in the control, though detailed routing ended clean in both. The control's final stage and its
extracted timing were not run.

The same solve on this layout with its grid drawn again and the top's M5 straps every 2.7 um read
11.9 mV (VDD, 1.70%) and 12.9 mV (VSS, 1.85%), the worst nodes then at slice 3. That layout was not
built.

Not done: M5 straps every 2.7 um in the top's strips, which the east-strip nodes point to; a whole
sign-off of the slice, without which the top's check runs with unpowered slices; slack, electrical
and clock checks of the new top. The DRC deck (``--only drc``) had read 193 of 490 windows when this
record was written, and its verdict is not in it. Among the markers so far are classes that the
slice's own clean run does not show, most of them V7.M8.AUX.2 (380,054) and V6.M7.AUX.2 (67,507) at
the grid's via arrays, and a few M5.W.5 (18) and M6.W.5 (2). The check decides which of them stock
blocks break too.
