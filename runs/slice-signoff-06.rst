Sixth whole sign-off run of the slice
=====================================

``signoff run signoff/nhr_slice.toml --out build/signoff/nhr_slice`` on the layout of commit a95e6f5 (the
slice grid with M5 straps at half the M6 pitch, run slice-19, and the bench with the start run), 11 minutes.
Verdict: SIGNOFF FAIL, 25 checks passed; ``slack`` failed, ``ir`` failed only on the pending row that the
run read before it was removed, and ``record`` failed on the new setup slack. The run's figures were then
copied into ``runs/signoff.csv``.

The denser grid brings the static drop at full load well inside the slice's share::

  PASS  drop/VDD 0.41814 % (at most 0.6), 2.93 mV at clkbuf_leaf_1__5524_ (83.43, 65.61)
  PASS  drop/VSS 0.39386 % (at most 0.6), 2.76 mV at clkbuf_2_2__f_u_merge_control__0001_ (134.46, 90.72)

The re-routed slice misses setup at SS on the reset input, which the flow's own report had met by 1 ps::

  FAIL  setup/func/SS: -0.009354 ns (at least 0), rst_n to u_root.reset$_DFF_P_/D; 51 of 11118 endpoints miss

===========================  ==========  ==========
figure                       slice-05    slice-06
===========================  ==========  ==========
setup slack, SS              +7.8 ps     -9.4 ps
hold slack, FF               +9.4 ps     +10.0 ps
power (TT, workload)         79.6 mW     79.9 mW
IR drop, worst rail          0.84%       0.42%
detailed route               about 3 min 12 min
===========================  ==========  ==========

The straps at 2.7 um take a quarter more of M5, the slice's only vertical signal layer over the cells, so
the detailed route took 12 minutes in place of 3 and the input paths, which the repair pads for hold at
the port, lost their last picoseconds. Not run: a second route with the input hold margin lowered, and
the slice's own ECO stage, which the flow does not have.
