Slice: reference register chosen on extracted wires, and an ECO stage
=====================================================================

Run slice-signoff-06 missed setup at SS by 9.4 ps on 51 input paths (``rst_n``, ``req_desc`` and
``wr_data`` into their first registers), while the flow's own report of the same layout read +1 ps.

Cause
-----

The port budgets count from the register nearest the mean clock arrival, which the constraints choose
when they are read (``at_mean_arrival``). The route stage read them on the clock tree's estimated wires
and kept that choice after extraction. Timing the routed layout of commit a95e6f5 in the flow, with and
without reading the constraints again after extraction (SS for setup, FF for hold):

====================================  ===============================  ===============================
                                      chosen on estimated wires        chosen on extracted wires
====================================  ===============================  ===============================
reference register (late arrival)     ``entry_write_data_tunnel[100]``  ``chain_adjacency[13]``
                                      at 489.9 ps                      at 500.0 ps
setup, ``wr_data[62]`` input path     +0.97 ps                         -9.07 ps
setup, ``rst_n`` input path           +5.5 ps                          -4.5 ps
hold at FF, ``wr_data[62]``           28.2 ps                          32.2 ps
worst setup / hold of the slice       +1.0 / 9.4 ps                    -9.07 / 9.4 ps
====================================  ===============================  ===============================

Sign-off read -9.35 ps on the same layout (its reference, ``chain_adjacency[0]``, at 502.5 ps), so the
flow, once it chooses on extracted wires, agrees with it within 0.3 ps; the 10 ps were the reference
alone. The input paths also carry hold buffers from the placement stages that the routed layout no longer
needs (``rst_n``: 66.8 ps of hold slack at FF), which the repair can trade for setup once it sees the miss.

Change (commit 2c8cdf8)
-----------------------

* ``flow/slice/route.tcl`` and ``final.tcl`` read the constraints again after extraction, before the
  sizing repair and before the final report.
* A new stage ``eco`` (``flow/slice/eco.tcl``, ``make eco-nhr_slice``) reads the routed database,
  extracts, reads the constraints again and runs the router's repair on extracted wires (each round
  routed and extracted again, a round that loses taken back), aiming at 15 ps of setup and the flow's
  10 ps of hold; the final stage now starts from it.

Result
------

``make final-nhr_slice views-nhr_slice`` from the floorplan (6 threads, about 15 minutes; the ECO stage
took under 2 minutes, one round kept):

==========================  ==============  ==============  ==============
stage                       setup WNS       hold WNS        cells
==========================  ==============  ==============  ==============
route, before sizing        -35.0 ps        9.4 ps          25,258
route                       +4.9 ps         9.4 ps          25,258
eco                         +7.9 ps         10.1 ps         25,260
final                       +7.7 ps         10.1 ps         25,260
==========================  ==============  ==============  ==============

Detailed route clean, wiring check 0 faults. Sign-off of this layout: run slice-signoff-07 (+13.9 ps
setup at SS, SIGNOFF PASS).
