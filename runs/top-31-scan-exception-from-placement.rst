Top: the scan inputs' setup exception read from placement on (not kept)
=======================================================================

The functional constraints' new false setup path from ``scan_in`` into the SI pins (run top-30) was first read
by every layout stage. The synthesized netlist was byte-identical to that of commit 4cc5226; from global
placement on the layout moved:

=========================  ===================  ======================
stage (the flow's view)    commit 4cc5226       exception from placement
=========================  ===================  ======================
placed, setup / TNS        -36.2 ps / -180 ps   -36.8 ps / -209 ps
tree and balance, setup    -0.9 ps              -95.7 ps (TNS -3.9 ns)
routed, setup / TNS        -43.9 ps / -0.55 ns  -108.6 ps / -26.7 ns
after the ECO stage        +0.7 ps              -114.8 ps
=========================  ===================  ======================

At the balance stage the repair set apart the scan stage ``gen_scan_pipe[6].u_scan_pipe.chain_out[0]`` to
``scan_out[32]`` (-67 ps) and then spent the tree's slack elsewhere; after routing the worst paths ran from the
queues' heads into the dispatch requests (-114.8 ps after the ECO), logic that the exception does not touch. The
eight paths that the exception removes met setup with margin at placement; the flow's result moved with the
small change of timing-driven placement that they caused, as noted before (run top-29, weaknesses).

Kept instead: the layout stages up to the ECO set ``::scan_setup_timed`` (``flow/top/libs.tcl``) and time these
eight paths as well, a stricter reading than the mode needs; the fix stage, the final reports and sign-off read
the constraints as written. The stages up to the ECO then rebuilt the layout of commit 4cc5226 exactly (placed
-36.22 ps, TNS -180.02 ps; balance -0.87 ps, hold -22.09 ps), run top-32.
