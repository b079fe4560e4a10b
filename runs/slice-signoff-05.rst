Fifth whole sign-off run of the slice
=====================================

``signoff run signoff/nhr_slice.toml --record --out build/signoff/nhr_slice -j 3`` on the layout of commit
bd37a5d with the configuration and bench of commit 262ffbd (the workload over 32 varied groups, power over
its full-load frames), 23 minutes. Verdict: SIGNOFF FAIL, 26 checks passed, ``ir`` failed, the figures
recorded in ``runs/signoff.csv``.

The fourth run (slice-04, with the earlier power window over the whole workload run) had passed every
check but the record, whose pending row it reported as covering nothing. With power taken over the
full-load frames only, the slice draws 79.6 mW at TT (54.9 mW of it in the SRAMs, by their typical-only
views), against 16.3 mW averaged over the whole run, and the static drop passes its limit::

  FAIL  ir     drop/VDD: 0.83371 % (at most 0.6), 5.84 mV at clkbuf_5_4_0__5524_ (83.187, 47.25)
               drop/VSS: 0.84271 % (at most 0.6), 5.9 mV at clkbuf_0_u_chain_level__0194_ (47.898, 87.48)

===========================  ==========  ==========
figure                       slice-04    slice-05
===========================  ==========  ==========
setup slack, SS              +7.8 ps     +7.8 ps
hold slack, FF               +9.4 ps     +9.4 ps
port register skew           15.5 ps     15.5 ps
power (TT, workload)         16.3 mW     79.6 mW
IR drop, worst rail          0.35%       0.84%
===========================  ==========  ==========

The grid has M5 straps every 5.4 um over cells and macros and the M6 supply pins above them; a denser
grid, or wider M5 straps, would have to be traded against the slice's only vertical signal layer and
was not tried.
