Scan enable tree and balanced top chains
========================================

The top's functional constraints hold ``scan_en`` at 0 by case analysis. The placement stage's electrical
repair lifts the case once, and after that stage no repair sees the net. The tree built there (470 buffers,
most of them chained down the east strip) was then legalized, moved and routed by every later stage. In run
top-signoff-06 one long branch behind ``load_slew104689`` reached 0.449 ns at SS at 69 scan-enable pins of
the dispatch and write buffer registers, against the library's 0.32 ns. The flow's own timing of that final
layout, with the case lifted, finds 83 enable pins over the limit (worst 463 ps).

``flow/top/scan_tree.tcl`` now runs at the end of the clock tree stage. It takes the placement stage's tree
out and builds a new one over the 10,270 enable pins (9,818 scan flops, 444 clock gates and the 8 slices).
The first level has clusters of at most 24 pins within 30 um, halved along the longer side until they fit,
each driven by a BUFx4f. Above them, 8 buffers within 100 um go under a BUFx8, and 6 within 160 um under a
BUFx12f. The 31 to 41 buffers of the third level hang on a spine of BUFx16f cells. The spine is a spanning tree
from the port buffer, joined nearest first with at most two branches a node, so that no spine net is longer
than the gap between two neighbouring clusters. Every buffer stands on the load nearest its cluster's centre,
which is a legal place and never over a slice. The port buffer is placed after the fences take in their
buffers, or it follows its load into a transport fence. The tree's buffers and nets are dont_touch, so the
routed repair leaves them as they are.

The report's other 12 pins over the limit at SS (the pending row counts 70 enable pins and 11 others) include
4 on the old tree (``load_slew104689/A``, ``max_length104690/A``, ``rebuffer554/Y``, ``rebuffer526/Y``). The
remaining 8, and the 3 at TT and FF, are the inputs of buffers in the east strip at the far end of two-pin
nets of 260 to 296 um. These carry result words of column A's slices from the column channel across column B
to a result row 100 to 130 um further north or south. The placement stage's setup repair makes them after its
wire-length repair, and the long-wire upsizing gives them a BUFx12f or BUFx16f driver.
Their cause is in the placement stage and is not changed here. In run 1 no such net broke the
limit (worst ``rebuffer12772/A``, 0.290 ns at SS), but in run 3 there were 15 over at SS, up to 0.486 ns.

Top chain 3 was alone in the column channel, whose border with the west strip ran down the middle of column
A, so it held only the channel's transport registers. ``flow/top/stitch.tcl`` now gives the column channel the
row channels over column A, where placement puts about 400 dispatch and write buffer registers. In each 2 um
band a lane takes what it still lacks of an equal share of its column so far. This ends the old split's bias
towards the first lane of each column (chain 0 had 1,407 flops against 1,285 in chain 2). The order through
each clock gate copy's registers is kept as before.

``make final-koeiachain_nhr TOP_THREADS=3`` and then ``signoff run signoff/koeiachain_nhr.toml --only
electrical --out build/signoff/scan-electrical`` and ``--only slack`` (``build/signoff/scan-slack``). Run 3
ran both checks in one call. The layout before is that of commit 1099647, and the same flow at 3 threads
reproduced it exactly through the clock tree stage. The runs were these:

- Run 1 (commits 97f98fc and 8f759eb): the tree and the chains as described.
- Run 2: run 1 with four hold rounds in the ECO stage (``TOP_ECO_HOLD_ROUNDS=4`` on the command line).
- Run 3 (commits 8a78f80 and 4a339e8, four hold rounds): a flop that global placement left over a slice of
  column A went to the side that legalizing moves it to, and each lane ran through its bands east and west
  by turns. This cut chain 3's steps of over 100 um from 15 to 2, but hold missed at 556 endpoints at FF, the
  worst at TT on a shift step (``u_result_port2.out_data[327]`` to ``u_result_port7.valid``). It was taken
  back (commit 69ce6db). Run 3 also placed the port buffer at its pin, which is kept.

Sign-off of run 1::

  pass slew/func/SS 0 pins over; worst rebuffer12772/A 0.2901 ns (at most 0.32)
  pass slew/func/TT 0 pins over; worst max_length246362/A 0.2825 ns (at most 0.32)
  pass slew/func/FF 0 pins over; worst max_length246362/A 0.2802 ns (at most 0.32)
  fail setup/func/SS -0.17349 ns, u_dispatch.wr_word[162]$_DFF_P_/QN to u_transport4.wr_data[22]$_DFF_P_/D; 2769 of 21792 endpoints miss
  fail hold/func/FF -0.080985 ns, u_write_assembler.table_code[2]$_DFF_P_/QN to u_write_assembler.held_table[2]$_DFF_P_/D; 122 of 21791 endpoints miss

In the flow, hold and the ECO stage's figures cover SS and FF, and the final stage's cover SS alone. The enable
pins were timed on each final layout with the flow's extraction and the case lifted. With sign-off's SS
parasitics of run 1 the worst enable pin reads 145.6 ps.

==============================================  ===================  ===================  ===================  ===================
figure                                          before (1099647)     run 1                run 2                run 3 (taken back)
==============================================  ===================  ===================  ===================  ===================
placed WNS / TNS / hold (ps)                    -88.1 / -345 / 4.5   -53.6 / -146 / 5.2   as run 1             -37.8 / -167 / 5.3
after the clock tree WNS / TNS / hold (ps)      -323.4 / -77,055 /   -98.7 / -35,266 /    as run 1             -69.4 / -29,300 /
                                                0.8                  -3.0                                      -2.2
routed WNS / TNS / hold (ps)                    -224.6 / -159,698 /  -176.2 / -62,366 /   as run 1             -181.4 / -122,134 /
                                                -48.8                -31.8                                     -42.3
after the ECO stage WNS / TNS / hold (ps)       -223.0 / -166,440 /  -196.0 / -75,309 /   -231.0 / -85,534 /   -181.3 / -122,218 /
                                                -1.5                 -82.0                -34.1                -45.7
final WNS / hold at SS (ps)                     -223.0 / -1.5        -196.2 / -33.6       -231.0 / -19.6       -181.5 / -39.8
sign-off setup at SS (ps, endpoints)            -221.5 (2,654)       -173.5 (2,769)       -216.5 (2,794)       -153.2 (2,560)
sign-off hold at SS / TT / FF (ps)              -5.2 / -5.0 / -14.7  -40.7 / -65.8 /      -32.4 / -30.7 /      -40.5 / -59.3 /
                                                                     -81.0                -35.0                -69.4
sign-off hold endpoints at SS / TT / FF         37 / 7 / 154         67 / 41 / 122        113 / 23 / 63        155 / 238 / 556
sign-off slew pins over at SS / TT / FF         81 / 3 / 3           0 / 0 / 0            not run              15 / 11 / 10
enable pins over 320 ps in the flow, worst      83, 463 ps           0, 150 ps            0, 152 ps            0, 141 ps
scan_en buffers                                 470                  745                  745                  780
top chains, flops                               838 to 1,407         1,200 to 1,234       1,200 to 1,234       1,188 to 1,234
shift cycles (``scripts/check_scan_sim.py``)    1,535                1,362                1,362                1,362
chain steps over 100 um, longest, all wire      13, 154 um,          16, 218 um,          16, 218 um,          6, 161 um,
                                                23,098 um            22,650 um            22,650 um            21,357 um
top cell area (um2)                             8,938                8,381                8,408                8,085
==============================================  ===================  ===================  ===================  ===================

The tree met its aim in every run: no enable pin is near the limit, and sign-off's slew check passed at every
corner in run 1. ``scripts/check_scan_sim.py`` flushed all 40 chains with 0 wrong bits, and
``scripts/check_floorplan.py`` passed every chain item on the placed and final DEFs. Setup at SS came out 5 to
48 ps better than before, but hold is worse in every run. The ECO stage undid both hold rounds in run 1
because they cost total setup slack. Four rounds (run 2) kept one of them and brought FF to -35 ps at 63
endpoints, against -15 ps at 154 before, for 43 ps of setup. Neither is a layout that costs no timing, and
the hold rounds stay at two. Chain 3 now makes 15 steps of over 100 um through the row channel over column A,
against 2 before. The turns of run 3 shortened them and were taken back for the hold they cost.

Not run on these layouts: the whole sign-off, the clock checks (port skew), equivalence, the four-state
simulation, power, IR drop and DRC. The layout of the committed flow (commit 69ce6db, two hold rounds) was
not built as such, because it differs from run 1 only in the port buffer's place. The build folder holds run
3's layout. The pending rows ``koeiachain_nhr:electrical`` and ``floorplan.chain.*`` had no miss under them
in run 1. In run 3 electrical failed on long wires that the row does not describe.

In the merged flow the scan_en tree is built at the end of the balance stage (``flow/top/balance.tcl``),
after that stage's repairs, and the chain balance of this run gave chain 3 only 913 flops on the merged
placement; ``flow/top/stitch.tcl`` now tops up a short column from its western neighbour (run top-24).
