Top: trunks split at the mux, balanced in a stage of its own
===========================================================

Where run top-signoff-06 lost its slack
---------------------------------------

On the layout of commit 1099647 (sign-off setup -221.5 ps at SS, 2,654 endpoints), the flow's own timing
with the final SPEF read the same worst path (-223.0 ps, total -166.7 ns). Most failing ends were port
paths: 1,815 from ``ing_desc`` into the queues (-223 ps) and 880 from the result registers to ``res_data``
(-134 ps), then 480 from the queues into the dispatch (-201 ps). At placement, with ideal clocks, the same
netlist missed by 88 ps in all (-0.34 ns), so the loss came with the clock tree:

===============================================  ==============  ==============
same layout, same SPEF                            worst setup     total setup
===============================================  ==============  ==============
as signed off                                     -223.0 ps       -166.7 ns
derates taken off the clock paths only            -134.2 ps       -29.0 ns
===============================================  ==============  ==============

Three things made the tree so costly:

- Every register of the top sat about 950 ps behind the clock pin at SS, to match the slices' registers
  (about 490 ps of trunk and 413 to 469 ps inside a slice). A port path pays the derates on all of it,
  because an input delay counts from the reference register's late arrival and the capture takes the
  register's early arrival with no common-path credit. Without any derate, a queue register still arrives
  at 840 ps early and 888 ps late: the clock mux's and-or cell has two arcs from ``clk`` (12 ps apart) and
  each later stage adds about 1 ps more on the late side. The window that an input path must fall into,
  between its hold and its setup bound, shrinks by roughly 0.3 ps for every ps of insertion delay and is gone
  at about 1 ns.
- The delay that matched the slices sat in chains of BUFx2 cells in front of each tap, so two of the top's
  registers shared only the trunk above their taps. A queue-to-dispatch path had 24 to 48 ps of common-path
  credit on a clock path of over 900 ps.
- The port registers spread by 50 ps around the reference.

Changes
-------

- The clock trunks of run top-17 (commit 631564f): the slices and the top's registers each have a trunk
  from the mux, so the balancing puts the matching delay high in the register trunk, where paths between
  the top's registers share it.
- Balancing and repair moved into a stage of their own, ``flow/top/balance.tcl``, which reads the built tree
  back from ``8_tree.odb``. In the session that built it, the new trunk priced faster than after reading
  back, by about 30 ps at the result rows, so the rows balanced there came out late against the slices and
  missed hold at about 2,000 endpoints at each corner (sign-off of the first trial, below). Read back, they
  price as every later stage prices them.
- The layout stages may size the scan flops (SDFH). On the routed top of commit 1099647, the flops of failing
  paths at x4 took the total setup slack from -166.7 to -150.3 ns.
- The route, ECO and final stages read the constraints again after extraction. Read before it, they named
  another reference register, and the final stage read -144.4 ps where sign-off read -164.9 ps.
- With the slice of run slice-21, whose tree is about 140 ps shorter, the top's registers arrive about 835 ps
  after the clock edge at SS, late (balance stage's figure).

Runs
----

Each with 4 threads, from the placed top of commit 1099647 unless a later stage is named. CTS-stage figures
come from a fresh session on the stage's database with the stage's wire values; routed figures from extracted
wires with the constraints read after extraction.

=========================================  ==============  ==============  ==============  ==============
figure                                     tree of top-14  top-17 trunks   trunks, own     same, slice of
                                           (commit         (first trial)   balance stage   run slice-21
                                           1099647)                                        (commit 2593953)
=========================================  ==============  ==============  ==============  ==============
CTS stage: worst / total setup             -305 / -53.0    -165 / -46.6    -31 / -5.6      -2.0 ps /
                                           ns              ns              ns              -0.012 ns
CTS stage: worst hold                      -0.4 ps         -33.5 ps        -98 ps          -51 ps
routed: worst / total setup                -224.6 /        -144.3 /        not routed      -61.3 ps /
                                           -159.7 ns       -67.0 ns                        -3.8 ns
routed: worst hold                         -48.8 ps        -43.0 ps        not routed      -60.9 ps
after the ECO stage: worst / total setup   -223.0 /        -166.2 /        not routed      -26.4 ps /
                                           -166.4 ns       -87.9 ns                        -1.27 ns
after the ECO stage: worst hold            -1.5 ps         -28.6 ps        not routed      -53.4 ps
=========================================  ==============  ==============  ==============  ==============

The first trial's sign-off (``--only slack,clocks``): setup -164.9 ps at SS (2,445 endpoints), -21.1 ps at
TT; hold -40.3, -39.0 and -36.6 ps at SS, TT and FF on 1,825 to 2,039 slice outputs into the result
registers; port register skew 46.7, 67.6 and 72.9 ps (52.6, 80.8 and 94.2 ps in run top-signoff-06).

The last column (commit 2593953, before the grid of run top-22 and the scan tree of run top-21), sign-off
``--only slack,clocks,electrical``::

  setup/func/SS  -31.4 ps, ing_desc[287] to gen_port[2].u_queue.full; 509 of 21792 endpoints miss, by 2.82 ns in all
  hold/func/SS   -39.0 ps, ing_valid[4] to gen_port[4].u_queue.full; 46 endpoints
  hold/func/TT   -16.1 ps, 68 endpoints
  hold/func/FF   -31.9 ps, scan_in[7] to u_result_port0.out_data[509] (SI); 157 endpoints
  slew/func/SS   161 pins over, 0.544 ns at scan-enable pins of the dispatch (the scan_en tree of run top-21 was not in yet)
  port_skew      39.5 / 41.7 / 43.8 ps at SS / TT / FF (at most 33.3; 44, 489 and 840 of 6,850 port registers over)

Not kept
--------

A trial with the result pins in the slices' own output order, column A's group in the low band beside its
outputs and column B's above it, took column A's result registers to their pins. But column B's slice
outputs then drove 80 to 90 um to their registers with no buffer (783 pins at 550 to 610 ps of slew), and
the ECO stage undid every round. The pins are back in bit order; on the last layout only 92 result paths miss
setup, by 18 ps at most, in the flow's timing.

Not checked here: the other sign-off checks of these layouts, which the whole run of the merged flow covers
(run top-signoff-07).
