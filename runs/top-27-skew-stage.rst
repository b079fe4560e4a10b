Top: a skew stage after routing, sign-off's extraction for the last stages' decisions, hold moved to the fix stage
==================================================================================================================

Commits ee29dc6 and 7b66b20, 4 threads, from the routed database of run top-24 (the route stage is unchanged; the balance
stage's procedures moved to ``flow/top/clock_arrivals.tcl`` and rebuilt the balance, route and ECO databases
byte-identical). The stages after routing are now: skew, ECO (setup only), fix, final.

Sign-off's reading of the parasitics
------------------------------------

``flow/top/extract.tcl`` extracts a DEF of the stage's database with OpenROAD, the cut layers at the platform's
via resistances, and the stage reads the SPEF back for every corner (``flow/top/parasitics.tcl``). On the final
layout of run top-26 timing on it read setup -28.8 ps and hold -24.2 ps at SS, where sign-off read -29.0 and
-24.4 ps (run top-signoff-08); the layout tool's own extraction reads the register trunks with about 5% less
capacitance (run top-25). The skew and fix stages decide on it; the ECO stage's repair keeps the layout tool's.

The skew stage
--------------

``flow/top/skew.tcl`` times the ports' registers (the flops that an input reaches or that reach an output, 6,851)
against their mean at SS, and at FF from a session of its own (``skew_fast.tcl``); a clock pin counts at the
middle of its early and late arrival, as the skew check reads it (at FF the two stood 20 ps apart at a scan
stage). For each register beyond 24 ps at either corner, worst first, it takes out the nearest delay cell of its
branch, or puts the nearest buffer of its path into the fastest flavour (same outline and pins), or, for an early
register, adds a delay cell before the highest stage of its path whose port registers can all move; a move is
taken only where no port register of the branch ends further out than the limit or than it was. Then only the
changed nets are routed.

========================  ======================  ======================
deviation from the mean   SS (ps)                 FF (ps)
========================  ======================  ======================
routed                    -23.7 to +47.8          -37.5 to +53.5
as planned                -23.7 to +24.8          -30.1 to +41.2
after the stage (SS)      -25.3 to +22.3          (not timed)
========================  ======================  ======================

20 delay cells out, 9 in, 2 buffers in the fastest flavour. Left beyond the limit as planned: the scan stages
``gen_scan_pipe[7].u_scan_pipe.chain_out[0]`` and ``[2]`` at FF (+41 ps, +0.5 ps at SS) and the scan stages
of slices 2 and 3 at FF (-30 ps). The first two stand at the die's south-east corner (y = 0.5 um): the tap of
their strip row stands beside them at y = 1.9 um, but the tree builder put the root buffer of that tap's tree at
y = 172 um, among the row's other registers, so their leaf runs 170 um north and 170 um back. That wire does not
shrink at FF as cells do; no delay cell lies on their path to take out. The cause is in the tree stage.

The ECO stage without hold rounds, and the fix stage
----------------------------------------------------

With the ECO stage's hold rounds in place, their buffers filled the strips' rows: the fix stage's first round
then overflowed (11,431 edges after incremental routing of 8,986 nets, 2,664 router violations) and its
second stopped, 4,578 sites short. The ECO stage now repairs setup only (``TOP_ECO_HOLD_ROUNDS = 0``): four
rounds, three kept, setup +0.65 ps on the layout tool's extraction. The fix stage (second form) then times hold
at SS, TT and FF with the slices' view of each corner on sign-off's parasitics, puts each endpoint's delay cells
before the pin of its path nearest the endpoint whose setup slack takes them, and takes a round back with its
wires if it leaves router violations or loses hold or more than 3 ps of setup.

========================  ===========  ==========  =======================
sign-off's parasitics     setup (ps)   hold (ps)   endpoints short of
                                                   setup slack for hold
========================  ===========  ==========  =======================
after the ECO stage       -9.4         -38.6       -
round 1 (898 endpoints)   -9.6         -26.6       125
round 2 (33)              -9.9         -26.0       95
round 3 (1)               -9.9         -26.0       62
========================  ===========  ==========  =======================

981 delay cells and 29 repeaters. A delay cell's setup cost is counted at 24 ps (with 1 ps kept in hand): counted
at 30 ps, as first tried on the same ECO database, 418 endpoints were left short after round 1, and hold ended at
-37.4 ps for setup -9.5 ps. The hold misses left are inputs whose setup slack takes no delay cell: the ingress
inputs into the queues' ``nonempty`` and ``full`` registers at SS, and the scan inputs into the result
registers' SI pins at FF. Each input path must fit a window of the period less the input budget and the spread
that the 5% derates give to some 800 ps of clock insertion on both the reference register and the capturing
one, with no common-path credit at a port; the setup repair has used that window on these paths.

Sign-off
--------

The first form of this layout (delay cells counted at 30 ps) was run through the checks slack, electrical and
clocks: setup -5.7 ps (28 endpoints), hold -37.9 / -19.0 / -30.1 ps at SS / TT / FF, no slew miss, port skew
within the limit at SS and TT and 46.2 ps at FF (6 registers). The layout of this record went through the whole
sign-off as run top-signoff-09.
