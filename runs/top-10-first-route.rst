First global and detailed route of the top
==========================================

The top was routed (global route, then 20 iterations of detailed route on M2 to M7) from the clock tree of run
top-07, twice. Parasitics were then extracted with the kit's rules and timed at SS in the functional mode.

With the tree whose slices' branch was balanced but whose gated branches were not (hold -281 ps after the tree),
hold repair had put thousands of buffers into row 1 of the east strip (BUFx2 and BUFx4, 500 to 700 in every
20 um of height), and detailed routing stopped at 5,409 violations, 5,322 of them in that one spot::

  Viol/Layer   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
  Short        57    0  367    0   60    0  433    0  231    0  249

With the gate copies of run top-07 (hold -151 ps, fewer hold buffers) the route nearly closed::

  detailed route: 21 violations left after 20 rounds
  Violations left: 12 Short on M6, 4 Metal Spacing on M5, 2 Lef58EolKeepOut on M4, 1 Corner Spacing on M3, ...
  wiring check: 0 faults.

===============================================  ===========  ===============
figure                                           first tree   gate copies
===============================================  ===========  ===============
router violations after 20 iterations            5,409        21
extracted WNS (ps)                               -403.9       -311.1
extracted TNS (ps)                               -262,702     -150,984
extracted hold (ps)                              -363.6       -125.1
===============================================  ===========  ===============

Of the 21, the 13 shorts and spacing faults on M6 and M5 sit at the east edge of slice 5 between y = 466 and 486 um,
where column A's results of row 1 come off the slice onto the east strip; two are scan pins on the north and south
edges at x = 178.5 um, 0.05 um from a VSS strap of the column channel. The worst setup ends are the scan ports
(up to -311 ps) and the result port gate enables from the slices (-245 ps); hold misses by up to 125 ps between
result port registers, behind different gate copies.

The test pins were then moved off M5 (run top-11). Not done here: antenna and via checks beyond the router's own,
power grid and IR drop, timing at the fast corner and in the shift mode, and a tree that meets the port register
skew. The slice views are those copied at about 23:00, with the M6 blockage removed.
