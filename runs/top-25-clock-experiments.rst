Top: scan-stage taps, a balance on extracted wires, and the extractions compared
=================================================================================

Three experiments on the layout of run top-24 (commit 4ef6667), 4 threads, SS unless named. None of the
first two is in the flow; the third explains a difference between the flow's figures and sign-off's.

Taps of their own for the scan stages (not kept)
------------------------------------------------

In run top-signoff-07 the ports' registers beyond the skew limit were all scan stages of ``gen_scan_pipe``: the
flops beside the slices' scan pins stand at the die's south and north edges and at the column channel's ends,
up to 90 um from the other registers of their strip row, on whose tap they hung. The tree stage was changed to
give each cluster of scan stages (within 40 um) a tap of its own; it made 16 such taps of 1 to 8 sinks.

- At the balance stage the flow read setup -24.8 ps and hold +1.7 ps (run top-24: -0.9 and -22.1 ps).
- After routing: setup -116.4 ps, hold -34.3 ps (run top-24: -43.9 and -26.2 ps). The worst paths ran from the
  queues of column A's first row into the dispatch registers of its second row, whose clocks had been within
  3 ps of each other at placement and came 65 ps apart after routing (capture 735 ps against launch 800 ps,
  without derates): the trunk's north and south branches of column A routed differently from their estimate.
- The scan stages were no better after routing: the latest port register 38.3 ps after the mean (run top-24:
  39.1 ps), now the scan stages of slices 1, 4 and 5, whose new taps had been given delay cells on the
  estimate.

The change was taken out: it moves the whole tree and leaves the cause, the estimate of the trunk wires.

Balancing again on extracted wires, delay cells added only (not kept)
-----------------------------------------------------------------------

On the routed top of the experiment above, the balance stage's walk was repeated on extracted wires, each
branch delayed by whole delay cells as far as its latest sink allowed: 197 delay cells. Setup went from
-116.4 to -92.8 ps, hold from -34.3 to -62.0 ps (slices' outputs into the result registers of port 5), and the
latest port register stayed after the common arrival. Adding delay alone cannot bring late branches back, so
this was not kept either; the skew stage of run top-27 removes delay as well as adding it, and only for
registers beyond the limit.

The flow's extraction against sign-off's
----------------------------------------

On the final layout of run top-24 the clock pin of ``gen_scan_pipe[3].u_scan_pipe.chain_out[3]`` arrived at
1,281.4 ps (derated) with the flow's own extraction and at 1,312.8 ps with sign-off's parasitics of run
top-signoff-07, read into the same session. Setting the kit's via resistances (from the platform's RC script)
on the database's cut layers before extraction changed nothing (1,281.4 ps with and without), nor did a wider
coupling search. The trunk nets of the register tree carry about 5% more capacitance in sign-off's
parasitics (``clock_registers_b_south``: 45.6 fF against 43.5 fF; resistance within 0.4%). This is why sign-off
read hold from slice 3 into its scan stages at -52 ps where the flow read -26 ps: the long clock of the scan
stage comes later in sign-off. The flow's figures at stages are therefore optimistic on paths between registers
whose clock paths differ much in length; margins in the repairs stand in for it.
