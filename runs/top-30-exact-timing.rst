Top: the fix stage's view against sign-off's, and threshold trims
==================================================================

On the final layout of run top-signoff-10 (commit 4cc5226) the fix stage's own session, loaded with the three
corners and sign-off's parasitics, read setup -10.1 ps at SS where sign-off read -3.8 ps, and hold at TT
-16.8 ps on ``scan_out[0]``, an output that sign-off passed by 58.7 ps. The fix stage had counted 62 endpoints
short of the setup slack that their delay cells would cost; on sign-off's figures most of them had it.

Causes, each found by comparing one path stage by stage with sign-off's report (a session by hand on the
database ``10_fix.odb`` of that layout, parasitics from ``flow/top/extract.tcl``):

=================================================  ==============================================================
cause                                              effect at SS
=================================================  ==============================================================
the layout tool times a gate's inputs that carry   the clock mux ``_22096_`` (OA222) 69.0 ps late where sign-off
one signal as switching together                   reads 65.2 ps; every clock path starts 3.8 ps later
one session with three corners: the ports'         the register chosen lies nearest the mean at all corners at
reference register is chosen once for all          once; its late arrival at SS is 4.4 ps after the register
corners (the helper's rule with several corners)   nearest the SS mean, which sign-off, one corner a session,
                                                   takes
the clock gates' output arcs carry a ``when``      in shift mode (test enable held at 1) OpenSTA passes no edge
condition                                          and every register behind a gate goes untimed; sign-off
                                                   reads the gates without it
=================================================  ==============================================================

With the first two set right by hand (inputs timed one by one, the references of each side re-set per corner),
the session still read the capture clock 1.7 ps later than sign-off at SS (a larger early slew out of the
clock mux), so its figures stayed some ps off on port paths, in both directions.

Decisions on sign-off's own figures
-----------------------------------

``flow/top/corner_timing.tcl`` times one corner in one mode in an OpenROAD session of its own, on the DEF and
SPEF of the stage's extraction, with the platform's libraries of the corner, the slices' view of the same corner,
and, for the clock gates, run-time copies of the sequential libraries without the ``when`` condition
(``flow/top/exact_timing.tcl``). The six sessions run side by side in about a minute. On the layout above they
gave, endpoint for endpoint, sign-off's figures of run top-signoff-10:

=================  ===================  ===================
                   these sessions       sign-off
=================  ===================  ===================
setup func SS      -3.772 ps (21)       -3.772 ps (21)
hold func SS/TT    -13.803 / -9.711     -13.803 / -9.711
hold func FF       -23.102 (18)         -23.102 (18)
hold shift SS/TT   -13.278 / -9.716     -13.278 / -9.716
hold shift FF      -23.250 (19)         -23.250 (19)
=================  ===================  ===================

The fix stage now takes its hold misses, their depth and its round decisions from these figures, and its own
session (inputs timed one by one through ``timing_like_signoff`` in ``tools/timing_hooks.tcl``) only for paths
and pin slacks.

Threshold trims
---------------

A last step of the fix stage, with no new wire: for each endpoint that still misses on the exact figures, the
cells on its path take the next threshold of the same footprint (R, L, SL), faster on a setup miss and slower
on a hold miss. Each endpoint within 15 ps is tracked at its side and corner; its estimate is its exact slack
moved by what the session's slack moved since. A trim stands if it gains on its endpoint, no tracked endpoint
falls below its target or below where it was, and the other side's slack at the cell's output stays above a
guard (6 ps for hold, 4 ps for setup). On the layout above, in 4 seconds, 46 cells, and timed again exactly:

=================  ===============  ====================
                   before           after the trims
=================  ===============  ====================
setup SS           -3.8 ps (21)     -1.1 ps (3)
hold SS            -13.8 ps (14)    -9.4 ps (7)
hold TT            -9.7 ps (13)     -7.3 ps (8)
hold FF            -23.1 ps (18)    -23.1 ps (14)
=================  ===============  ====================

The hold misses at FF that no trim or delay cell can mend
---------------------------------------------------------

The four worst at FF are the SI pins of the top's chain heads, ``u_result_port0.out_data[509]``, ``[469]``,
``[398]`` and ``[460]``, fed from ``scan_in[7]``, ``[4]``, ``[5]`` and ``[6]`` through an input buffer and four
delay cells, all already of the slowest threshold. They need 17 to 24 ps more at FF, and their setup slack at SS
in the functional mode is 5 to 14 ps. A delay cell gives at FF 0.42 of what it costs at SS, and a wire at most
as much as it costs (the kit has one set of RC rules); the capturing registers sit 27 ps after the mean at FF,
within the port-skew limit. No data path can be 17 ps longer at FF and at most 5 ps longer at SS.

These setup checks are pessimism: in the functional mode ``scan_en`` is held at 0, every scan flop takes D, and
a scan input reaches no register through SI. The functional constraints now make setup from ``scan_in`` into
SI pins a false path (hold stays checked), shift mode times the same paths against ``scan_clk``, and
``scripts/check_scan_deselect.py`` proves on the layout that SE is 0 in that mode at each SI pin that a scan
input reaches (8 on the placed top of this commit; the bad case with ``scan_en`` at 1 fails on all 8).
