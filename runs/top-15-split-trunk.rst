Split clock trunk, taken back
=============================

The tree of run top-14 balances every branch with its own delay cells, so paths between the top's own
registers part near the mux and pay on-chip variation on about 400 ps of delay that is not common, and the
delay that matches the slices sits in cells on some branches and in long wires on others, which scale
differently from SS to FF. Runs top-15 and top-16 split the trunk at the mux into a slice trunk and a register
trunk of the same shape (a node between each pair of slice rows, reached through one repeater, wires at
twice the width and spacing) and let the balancing put the matching delay at the root of the register trunk,
where every register path shares it. Both runs also split each clock gate's registers anew among its copies by
the placement, because the write-word copies clocked registers 60 um apart and came up to 265 ps after the
common arrival, which kept any delay off the register root. Run top-16 moved the registers in column A's row
channels from column B's trunk onto column A's.

``make final-koeiachain_nhr`` (4 threads) on the layout of run top-14, then ``signoff --only
slack,clocks,electrical`` (top-15) and ``--only slack,electrical`` (top-16); arrivals of the slices include
their views' insertion delay and come from the final SPEF at each corner:

=========================================  ======================  ======================  ======================
figure                                     top-signoff-03          top-15                  top-16
=========================================  ======================  ======================  ======================
slice register arrivals SS / TT / FF (ps)  903-940 / 639-693 /     850-859 / 608-628 /     835-906 / 600-662 /
                                           488-550                 472-497                 469-523
port register skew SS / TT / FF (ps)       77 / 110 / 120          60 / 76 / 82            not run
setup WNS at SS (ps)                       -99.6                   -95.4                   -106.8
hold WNS at SS / FF (ps)                   -13.6 / -51.8           -85.3 / -111.7          -41.3 / -50.0
endpoints missing hold at FF               not recorded            3,237                   2,541
slew pins over the limit at SS             17                      35                      30
=========================================  ======================  ======================  ======================

The shape did what it was meant to at the slices: their register arrivals came within 9, 20 and 25 ps of each
other at SS, TT and FF in top-15, against 37, 54 and 62 ps, and the delay cells of the register trunk stood at
its root, so the grant loop shared them. Two faults kept the runs from landing:

- The balancing runs on the placement estimate, and the column channel's wires came 30 to 48 ps slower after
  routing than estimated, so column B's register branch and, in top-16, column B's slices were late after
  routing where they had been balanced before it. In top-16 the slices of column B came 65 ps after those of
  column A.
- Splitting the gate copies' registers anew broke the order in which the scan chains, stitched earlier, pass
  through each copy's registers, so that neighbours in a chain now hang on different copies, and the shift
  steps between them missed hold in the thousands at FF. The ECO stage's hold round was undone for the setup
  it cost.

Run top-17 kept the gate copies as the chains were stitched and moved the registers of column A's row channels
onto column A's trunk, which alone brought the write-word registers back to the common arrival (latest sink
834 ps against 817 ps, from 1,081 ps in top-15's first tree). Setup improved to -75.0 ps at SS, now on an
input port, and the grant loop no longer leads the list. The register arrivals of the slices spread by 15, 25
and 30 ps at SS, TT and FF. But the result rows, balanced on the placement estimate, came about 40 ps after the
slices once routed (879 to 921 ps against 847 to 862 ps at SS), so slice outputs into the result rows missed
hold by 66 ps at SS and 67 ps at FF, at 2,778 endpoints at FF; 26 pins broke the slew limit.

=========================================  ======================
figure                                     top-17
=========================================  ======================
slice register arrivals SS / TT / FF (ps)  847-862 / 607-632 / 471-501
result row register arrivals at SS (ps)    879-921
setup WNS at SS (ps)                       -75.0
hold WNS at SS / FF (ps)                   -65.9 / -67.1
endpoints missing hold at FF               2,778
slew pins over the limit at SS             26
=========================================  ======================

A fourth run took the last balancing pass onto parasitics from a global route of the whole top, repeated after
each round of delay cells. On that estimate the slices of the top-17 tree spread by 62 ps at SS, where the
extraction of the routed top-17 layout had found 15 ps, so it misstates the trunk too (it prices the trunk's
wide wires at the default width), and the run was stopped after 81 global routes inside the balancing.

The flow keeps the tree of run top-14, whose hold misses are fewer though its setup is worse. What is left
is a faithful estimate of the trunk's wires during the balancing: the placement estimate is 30 to 48 ps
optimistic on the column channel and the crossing of column B.
