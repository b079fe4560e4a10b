Top: a fix stage for the last hold and slew misses (first form), and its sign-off run
=====================================================================================

The ECO stage's hold rounds had been undone on every run since top-20: at a 5 ps margin they insert thousands of
buffers, the router left up to 25,000 violations around them (run top-24: 6,503 buffers for 1,449 endpoints),
and the round went back with its setup repair. A stage after the ECO stage, ``flow/top/fix.tcl``, now mends the
misses one by one and routes only the nets that it changed. Its first form, run on the ECO database of run
top-24 (commit 4ef6667), 4 threads:

- hold: for each endpoint below a hold slack of 0 at SS or FF (the flow's extraction), ``BUFx2`` delay cells in
  front of the endpoint, as many as the miss needs at 11 ps a cell and as few as its setup slack allows at
  30 ps a cell, at most four, placed beside the pin;
- slew: for each pin over its limit, a ``BUFx12f`` halfway between the driver and the load, driving the loads
  beyond that point, or beside a driver whose own pin is over the limit;
- two rounds; each places the new cells, routes the changed nets and extracts again.

Stage figures (the flow's extraction, SS and FF):

=========================  ===========  ==========  ======================
                           setup (ps)   hold (ps)   pins over slew limit
=========================  ===========  ==========  ======================
ECO stage of run top-24    -23.7        -27.2       42
round 1 (382 endpoints)    -23.5        -27.0       -
round 2 (20 endpoints)     -24.2        -26.8       0
=========================  ===========  ==========  ======================

437 delay cells and 40 repeaters; 29 and 32 endpoints got fewer cells than they needed for lack of setup
slack (the ingress inputs into the queues' ``full`` and ``nonempty`` registers). A trial of the same stage at a
hold target of +5 ps took 1,182 endpoints in its first round, overflowed 1,449 global-route edges, and setup
fell to -104.8 ps and then -239.6 ps: the rows around the queues have no room for that many cells.

Sign-off (run top-signoff-08, the whole run, on the layout with this stage)
---------------------------------------------------------------------------

SIGNOFF FAIL: 25 checks passed; open slack, clocks, electrical, goals; record failed (``runs/signoff.csv`` held
run top-signoff-07). Against run top-signoff-07:

=====================  =========================  =========================
                       top-signoff-07             top-signoff-08
=====================  =========================  =========================
setup SS               -29.1 ps (150 endpoints)   -29.0 ps (222 endpoints)
hold SS                -52.0 ps (31)              -24.4 ps (17)
hold TT                -36.4 ps (67)              -14.7 ps (38)
hold FF                -37.0 ps (296)             -25.2 ps (48)
slew SS                30 pins, up to 0.408 ns    1 pin, 0.324 ns
port skew SS/TT/FF     44.7 / 51.0 / 60.3 ps      44.5 / 52.7 / 61.8 ps
power                  735.6 mW                   735.8 mW
IR drop                1.49%                      1.49%
=====================  =========================  =========================

The hold misses left were the ingress inputs (``ing_valid[11]`` into ``gen_port[11].u_queue.nonempty``), whose
setup slack takes no delay cell, the slices' outputs into result registers at TT, which the stage did not time,
and the scan inputs into the result registers' SI pins at FF. The flow had read the scan stages' hold from slice
3 at -26 ps where sign-off read -52 ps: the difference in extraction of run top-25. The second form of the
stage (run top-27) takes its decisions on sign-off's reading of the parasitics and at all three corners.
