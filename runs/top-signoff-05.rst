Fifth whole sign-off run of the top
===================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr`` on the layout of commit
dded9c4: the top flow run again from synthesis over the slice of run slice-20 (signed off in run
slice-signoff-07), with the ECO stage of that commit (one call of the routed repair). About 28 minutes.
Verdict: SIGNOFF FAIL, 22 checks passed; ``levels`` failed only on its pending row, which no longer had a
miss under it (the slice's own run passes), and ``record`` on the new figures; ``ir``, ``drc``, ``slack``,
``clocks``, ``electrical`` and ``goals`` open under pending rows.

::

  OPEN  setup/func/SS  -0.22076 ns, ing_desc[670] to gen_port[6].u_queue.full$_DFF_P_/D; 2649 of 21792 endpoints miss
  OPEN  hold/func/FF   -0.039091 ns, scan_in[37] to gen_scan_pipe[7].u_scan_pipe.to_slice[1]$_DFF_P_/D; 1051 endpoints miss
  OPEN  hold/func/SS   -0.014553 ns, u_slice6/res_data[29] to u_result_port6.out_data[29]$_DFF_P_/D; 405 endpoints miss
  OPEN  port_skew SS / TT / FF: 51.0 / 77.4 / 91.1 ps (at most 33.3)
  OPEN  slew at SS: 82 pins over, worst u_dispatch.wr_word[220]$_DFF_P_/SE 0.4491 ns (at most 0.32)
  OPEN  drop/VDD 1.9704 % at rebuffer13407 (180.792, 435.78); drop/VSS 1.8467 % at u_slice3 (at most 1.8)
  OPEN  drc  rule/M4.S.2: 2 markers at (341.24, 19.36), slice 7's east edge, in the windows drawn

The same flow that gave run top-signoff-04 (-133 ps) gives -221 ps here. The top was synthesized again
against the slice's new timing view, and every stage after it differs. The worst path now starts at an
ingress input: its budget counts from the sign-off reference register (``u_result_port5.out_data[256]``,
clocked at 1,003 ps at SS), while the queue register it ends at clocks at 851 ps, 152 ps earlier, and the
path carries two hold buffers. Sign-off's
reference is the register nearest the mean arrival of every register, four fifths of them inside the
slices; the flow, which times the slices by their views, picks its reference from the top's registers
alone, about 140 ps earlier at SS on the layout of run top-signoff-04. The repair therefore aims at
budgets other than sign-off's, and how far each port path misses moves from run to run. A flow-side
choice of the reference with the slices' registers counted by their view's insertion delay was tried
on the routed top of run top-signoff-04 (outside the project tree): it picked a register whose mean of
early and late arrival matched, but the router's timer takes the reference's early arrival for the
capture side of an output, where sign-off takes the late one, so the flow's output slack stayed at
-236 ps against sign-off's -133 ps; it was not kept.

The ECO stage undid its two rounds that mended hold (run top-20), which the next run adds back.
