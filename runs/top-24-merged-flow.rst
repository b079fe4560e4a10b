Top: the merged flow, chain 3, the ECO stage's first call and far gate registers
================================================================================

The flow of run top-23 was merged with the scan_en tree and chain balance of run top-21, the grid of run
top-22 (its second variant, M5 at 5.4 um shifted into the column channel and east strip) and the slice of
run slice-21, and run three times from the stage that each change touches. All with 4 threads; figures from
the flow's stages, extracted wires, constraints read after extraction, at SS.

Chain 3
-------

On the merged placement chain 3 came out at 913 flops against 1,322 to 1,324 in chains 0 to 2 (mean 1,220):
global placement left fewer flops in the row channels over column A, which the chain balance of run top-21
counted on. ``flow/top/stitch.tcl`` now lets a column short of its chains' share take the north end of its
western neighbour's lanes: the column channel's chain takes 288 flops of the west strip's north end (the
transport registers of slices 0 and 1) and leads with them, so chains 0 to 7 hold 1,201 to 1,234 flops.

The ECO stage's first call
--------------------------

With the chains changed, every placement after them changed, and the routed top missed setup by 137 ps
where the first merged run had missed by 59 ps. The ECO stage then undid every round of both its calls: its
hold buffers for the ingress inputs found no room in the rows of the west strip around the queues (legalizer:
utilization over 100%, 20,429 sites short), and each undone round took its setup repair with it. The first
call now aims at setup alone (hold margin -1000 ps), and the hold rounds follow in the second call as before.
On that layout the first call then kept two of its four rounds, but found no setup gain (-136.8 to -138.5 ps):
the worst path's capture clock came 75 ps before its launch clock.

Far gate registers
------------------

That skew came from the balancing. Before it, some write-word registers of the dispatch stood at 835.7 ps
while the other registers of column A's trunk stood below 720 ps, and the balancing can only add delay, so
the delay that column A's register trunk could share was limited by them. Those registers hung on gate copies
whose other registers lay in the west strip, up to 167 um away: placement had taken 24 of them into the column
channel. Of the 9,700 gated registers, 40 stood over 40 um from their gate's median register.
``flow/top/cts.tcl`` now moves such registers to a gate of their own beside them (same clock, enable and test
enable), one gate for each enable and cluster; on this placement 10 gates were added, for 1 to 13 registers
each. Before balancing the dispatch's latest register then stood at 745.9 ps.

=========================================  ====================  ====================  ====================
figure                                     merged, chains of     chain 3 balanced,     far gate registers
                                           run top-21            first ECO call        (commit 4ef6667)
                                                                 setup alone
=========================================  ====================  ====================  ====================
chain lengths                              913 to 1,324          1,201 to 1,234        1,201 to 1,234
balance stage, worst / total setup         -3.7 ps / -0.04 ns    -41.2 ps / -0.63 ns   -0.9 ps / -0.001 ns
routed, worst / total setup                -59.4 ps / -8.9 ns    -136.8 ps / -16.3 ns  -43.9 ps / -0.55 ns
routed, worst hold                         -59.1 ps              -37.4 ps              -26.2 ps
final, worst / total setup                 -59.6 ps / -9.3 ns    -138.7 ps / -16.5 ns  see top-signoff-07
final, worst hold                          -36.9 ps              -37.3 ps              see top-signoff-07
=========================================  ====================  ====================  ====================

The placement of the last two columns (ideal clocks) misses setup by 36.2 ps (total -0.18 ns), 3 ps outside
the placed-timing target of -33 ps; the first merged placement was not measured apart.

Every routed layout had 0 router violations and 0 wiring faults. The scan_en tree reported 0 enable pins over
320 ps in each (worst 127.8 ps at SS with scan_en free). Sign-off of the last layout: run top-signoff-07.
