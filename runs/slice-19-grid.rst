Slice grid: M5 straps at half the M6 pitch
==========================================

The fifth whole sign-off of the slice (run slice-signoff-05) failed on static drop::

  FAIL  ir     drop/VDD: 0.83371 % (at most 0.6), 5.84 mV at clkbuf_5_4_0__5524_ (83.187, 47.25)
               drop/VSS: 0.84271 % (at most 0.6), 5.9 mV at clkbuf_0_u_chain_level__0194_ (47.898, 87.48)

The average drop was 0.52 mV against a worst of 5.9 mV, and every node above 3.6 mV stood in a
channel row next to a macro edge. A rail reaches M5 only through a stack of V2 to V4 cuts (about 20
ohm), and with M5 straps every 5.4 um a rail a channel row could meet one strap of its net, so the
cells at its far end drew their current along 3 to 5 um of M1 and M2 rail. The M6 pins are fed whole
by the check, so neither their width nor their pitch moves the slice's own drop.

The grid was rebuilt on the routed slice and solved as the check does, with the check's cell powers,
to choose the change before a layout run (worst VDD drop, full load):

=========================================  ========
M5 straps, a rail                          worst
=========================================  ========
0.12 um every 5.4 um (before)              5.84 mV
0.12 um every 3.6 um                       4.22 mV
0.12 um every 3.24 um                      5.05 mV
0.024 um every 1.8 um                      3.18 mV
0.12 um every 2.16 um                      2.79 mV
0.12 um every 2.7 um                       2.33 mV
0.216 um every 2.7 um                      1.84 mV
0.12 um every 1.8 um                       1.76 mV
=========================================  ========

Pitches that are not a half of the M6 pitch leave some channel rows with one strap of a net, which
is why 3.24 um came out worse than 3.6. The layout takes 0.12 um every 2.7 um
(``SLICE_GRID_STRAP_PITCH``), the M6 pitch stays at twice that, and the wider straps were left out to
keep M5 free for the vertical routes over the macros. ``make final-nhr_slice views-nhr_slice`` at 4
threads took 12 minutes.

A second layout with the M6 pins 0.416 um wide, for the top's sake, reached the same drop (0.41% and
0.43%) but its global route closed every layer in places (overflow 1,391 after repair) and it ended
216 ps short of the clock at the flow's final report. The pins stay 0.288 um wide. A third run with
the committed settings gave the first layout again, byte for byte.

Sign-off checks on the committed layout (commit ea24a78)::

  ir     drop/VDD 0.418% (2.93 mV), drop/VSS 0.394% (2.76 mV) at 79.9 mW; only the pending row fails
  slack  fail setup/func/SS: -0.009354 ns (at least 0), rst_n to u_root.reset$_DFF_P_/D;
         51 of 11118 endpoints miss, by 0.1319 ns in all
  drc    3 of 3 items passed (55 of 272 windows)

==================================  ================  ===============
figure                              slice-signoff-05  this run
==================================  ================  ===============
IR drop VDD / VSS, full load        0.834% / 0.843%   0.418% / 0.394%
IR drop at 1.25 x full load         1.05%             0.52%
power (TT, workload)                79.6 mW           79.9 mW
setup slack, SS (sign-off)          +7.8 ps           -9.4 ps
hold slack (sign-off)               +9.4 ps           +10.0 ps
flow final WNS / hold               +3.6 / +10.5 ps   +1.1 / +9.4 ps
global route overflow after repair  244               714
router violations                   0                 0
M5 signal wire                      78.5 mm           77.1 mm
cell area                           3,317 um²         3,332 um²
==================================  ================  ===============

The drop at 1.25 times full load is 0.52% against 0.75%. Setup at SS now misses by 9.4 ps on the
reset input of the root register and 50 other ends, where the flow read +1.1 ps; the placement moved
with the new grid, and the miss was not repaired here. Hold at FF, the shift mode, the other checks
and a whole sign-off run were not run.
