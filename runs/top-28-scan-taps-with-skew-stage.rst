Top: scan-stage taps again, now with the skew stage (not kept)
==============================================================

The flow of commit ee29dc6 with one change in the tree stage: each cluster of ``gen_scan_pipe`` scan stages
(within 40 um) gets a tap of its own, as in run top-25. 4 threads, from the placement of run top-24. The run
was stopped in the fix stage, once the ECO stage's result had decided it.

=============================  ================================  ==================
stage                          figure                            run top-27
=============================  ================================  ==================
balance (estimate, SS)         setup -24.8 ps, hold +1.7 ps      -0.9 / -22.1 ps
route (the flow's extraction)  setup -116.4 ps, hold -34.3 ps    -43.9 / -26.2 ps
skew, routed                   SS -18.2 to +42.9 ps,             SS -23.7 to +47.8,
                               FF -37.1 to +19.5 ps              FF -37.5 to +53.5
skew, as planned               SS -18.2 to +23.6 ps,             SS -23.7 to +24.8,
                               FF -26.0 to +19.5 ps              FF -30.1 to +41.2
ECO (four rounds, all kept)    setup -116.6 ps, hold -34.3 ps    +0.65 / -31.7 ps
=============================  ================================  ==================

With taps of their own the scan stages no longer came late at FF, and the skew stage's plan put every port
register within 26 ps of the mean at both corners (10 delay cells out, 28 in, 3 buffers in the fastest flavour):
the port-skew miss of run top-signoff-09 would be mended. But the change moved the internal branches as in run
top-25: the queues of column A's first row launch 65 ps after the dispatch registers of its second row capture,
and the ECO stage cannot repair a skew of that size in logic. The skew stage times only the ports' registers,
so it leaves that pair as it is. The change is not in the flow; balancing the internal branches after routing
as well is the next step for it.
