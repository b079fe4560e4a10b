Clock port buffer and fast-corner hold in the ECO stage
=======================================================

The second whole sign-off of the top (run top-signoff-02) on the layout of run top-13 found ``clk``
meeting the clock mux with no port buffer, since the trunk builds nothing on the port side of the mux,
and hold misses of 43 ps at SS and 66 ps at FF, where the flow had repaired hold at SS only. Placement
now buffers both clock pins by hand, and the ECO stage loads the fast corner beside the slow one (the
kit's FF Liberty and the slice's FF view) and repairs hold at both.

``make final-koeiachain_nhr`` (commit 139d3df, 4 threads), SS, functional mode; hold after the ECO stage is
the worse of SS and FF:

===========================================  ========================  ========================
figure                                       run top-13                this run
===========================================  ========================  ========================
placed WNS / TNS (ps)                        -9.5 / -21.7              -0.1 / -0.1
common arrival of the tree (ps)              859.8                     888.7
after the tree: WNS / TNS / hold (ps)        -67.4 / -3,190 / +1.1     -57.1 / -8,094 / +0.8
routed WNS / TNS / hold (ps)                 -124.4 / -45,564 / -51.5  -96.6 / -31,565 / -36.3
after the ECO stage: WNS / hold (ps)         -124.4 / -6.9 (SS only)   -118.4 / -22.2 (SS and FF)
final, extracted at SS: WNS / hold (ps)      -124.7 / -20.7            -118.5 / -7.7
router violations, wiring faults             0, 0                      0, 0
===========================================  ========================  ========================

The ECO stage's third round traded 22 ps of setup on the grant loop for 12 ps of hold at FF; the tool
kept it because its hold and limit gains outweighed the loss. 94 registers of the column-B write word
copy stay 40 to 100 ps after the common arrival, behind gate copies spread along the row channel between
slices 1 and 2. Not done: a tree for those gate copies of their own, and the grant loop itself, which
needs either shorter logic (a one-hot select from the allocator) or a later clock at the dispatch
request registers that their own outputs cannot spare.
