Placement against the slices' timing views
==========================================

The slice flow's views appeared (LEF, Liberty at SS, TT and FF). The top now synthesizes and places with the
slices timed by ``nhr_slice_SS.lib``, whose clock pin carries a ``max_clock_tree_path`` of 508 ps. The slice LEF
blocks M6 over its whole outline, which would stop column A's results from crossing column B, so the top ran on a
copy with the M6 blockage removed (the straps stay as pins); the slice flow has been asked to change the view.

The slice grew to 153.144 x 170.1 um (later 166.32). A 1:2 die with a west strip of at most 25 um then leaves
less than 8 um for the row channels, so the floorplan now narrows them (4.7 um at 170.1 um, 8 um again at
166.32 um) and stops with an error below 4 um.

The first placement missed by 235 ps, and repair gave up early::

  repair: the target judged out of reach (over 10% of the period would stay missed at the pace of the first
  steps), so fewer steps were taken
  u_slice5 -> scan_out[28]   -235.4
  u_slice2 -> u_result_port2.out_data[419]   -155.6

The far misses are the scan ports of the middle slice rows in the functional mode: 207 ps of the slice's own
clock-to-output, then about 280 um to the north or south edge, against 336 ps. Repair measured its progress by
them and left the crossing paths of column A (slice to result port, through two BUFx2 on 36 fF) unrepaired.
``set_opt_config -close_reachable 1`` lets it close every other end.

=============================================  ==========  ==========
figure                                         before      after
=============================================  ==========  ==========
placed WNS, all ends (ps)                      -235.4      -231.1
placed TNS (ps)                                -7,445      -1,729
placed WNS, scan ports left out (ps)           -155.6      +2.8
violating ends, scan ports left out            many        0
=============================================  ==========  ==========

The scan port paths remain: in the functional mode the locked limits give every port 300 ps (inputs) and 330 ps
(outputs) outside, scan ports included, and the middle rows cannot meet that from the north or south edge. This
needs a decision on the constraints or the test pins, and is not closed here. Global routing of this placement
overflowed by 8,268 tracks (run top-08).
