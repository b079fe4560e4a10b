Routed without router violations
================================

Four changes since run top-10, each from what that run and its tree showed:

- The gate copies moved from the clock tree stage to the stitch stage, ahead of the chains, and each chain runs
  through one copy's registers before the next. A shift step then seldom crosses between two branches of the tree.
- The slices are balanced one by one. The top's tree is delayed at its root until the latest slice's registers
  (pin arrival plus the view's 508 ps) meet the mean arrival of its transport and result port registers, and every
  other slice is delayed at its own clock buffer: all eight came within 12 ps of their neighbours, with 46 to 58
  BUFx2 delay cells.
- A cell joins a fence only while the fence stays under 85% full; hold buffers joined to a full east strip had
  stopped legalization (DPL-0036, one site short).
- The test pins moved from M5 to M3, which the grid leaves free, at the layer's own width. On M5 two of them stood
  0.05 um from a channel strap; at 0.024 um on M3 every one of them broke the width table and minimum area::

    detailed route: 82 violations that show only with the ports taken away (first: net scan_out[0])

Figures of the final run at SS, functional mode:

===========================================  =============
stage                                        figure
===========================================  =============
placed WNS, all ends / TNS (ps)              -206.6 / -1,289
placed WNS, scan ports left out (ps)         -8.4 (3 ends)
global route overflow (tracks)               257
clock tree: register latency                 1,073 to 1,349 ps
after the tree: WNS / TNS / hold (ps)        -454.3 / -132,651 / -224.6
router violations after detailed route       0
wiring check faults                          0
extracted WNS / TNS / hold (ps)              -399.2 / -188,246 / -238.2
design area, slices included (um2)           211,949
===========================================  =============

The route closes, but timing does not. The worst setup ends are the scan ports of slices 5 and 1 (-399 and
-324 ps) and the result port registers of slice 1, whose clock comes 80 to 180 ps after the mean (-311 ps to
``res_data``). Hold misses by up to 238 ps inside u_result_port1 (chain steps between gate copies) and by
221 ps on the ingress inputs, whose queue registers are clocked 20 to 40 ps after the mean. Over the trees of
runs top-07 to top-11 hold after the tree ranged from -72 to -281 ps, and router violations from 0 to 5,409,
nearly all in the east strip of row 1, where hold repair put its buffers. The run just before this one, with the
same tree scripts and the pins at 0.024 um, had hold at -72 ps; moving the pins alone gave -225 ps. The tool's
tree builder does not hold the east strip's gated branches to the rest, and its result turns on small changes.

Unchecked: the fast corner, the shift mode after the tree, antennas beyond the router, power grid and IR drop,
and sign-off itself (only ``signoff run --early`` on the placed DEF).
