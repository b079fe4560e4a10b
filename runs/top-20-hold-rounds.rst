Top: hold rounds of the ECO stage judged on hold alone
======================================================

On the routed top of commit dded9c4 (the slice of run slice-20), the ECO stage's routed repair ran four
rounds. Two of them mended every hold miss of the flow's two corners and were undone::

  Round 1 kept:   setup slack -224.635, total -163296.348, hold slack -83.583, pins at or over limits 1744
  Round 2 undone: setup slack -222.545, total -168998.580, hold slack 0.159, pins at or over limits 1754
  Round 3 kept:   setup slack -223.035, total -167150.962, hold slack -36.327, pins at or over limits 1319
  Round 4 undone: setup slack -223.047, total -170083.019, hold slack 0.392, pins at or over limits 1321

(the router's figures, in ps). The repair weighs a round's gain against the total slack of the failing
setup ends, and the hold buffers cost about 3% of that total while the worst setup slack stayed or
improved. The sign-off run of that layout (top-signoff-05) missed hold at 1,051 endpoints at FF (-39 ps).

Change (commit 1099647): the ECO stage calls the routed repair a second time for two rounds, aiming at a
setup slack of -1000 ps, so that no setup end counts as failing and the rounds are judged on hold and
limits (``TOP_ECO_HOLD_ROUNDS``, ``TOP_ECO_HOLD_SETUP_FLOOR`` in ``flow/top.mk``).

Trial on the same routed database, outside the project tree (4 threads, about 35 minutes under load):

==============================  ================  ================
figure (flow, after the stage)  first call only   with hold rounds
==============================  ================  ================
setup WNS, SS                   -223.0 ps         -223.0 ps
setup TNS                       -164,155 ps       -166,440 ps
hold WNS, SS and FF             -36.3 ps          -1.5 ps
wiring faults                   0                 0
==============================  ================  ================

The make flow reproduces the trial (same script, same thread count); its sign-off is run top-signoff-06.
