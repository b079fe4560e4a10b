Ninth whole sign-off run of the top
===================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr-09`` on the layout of commit
7b66b20 (run top-27: the skew stage after routing, the ECO stage on setup alone, the fix stage for hold at three
corners and slew on sign-off's parasitics), over the slice of run slice-21 (unchanged, SIGNOFF PASS in run
slice-signoff-08). About 30 minutes. Verdict: SIGNOFF FAIL, 25 checks passed; ``electrical`` failed only on its
pending row, which had nothing left under it and was removed; ``record`` failed on the new figures, which
``scripts/record_figures.py koeiachain_nhr`` then wrote into ``runs/signoff.csv``; ``slack``, ``clocks`` and
``goals`` open under pending rows.

::

  OPEN  setup/func/SS   -5.4 ps, ing_desc[528] to gen_port[5].u_queue.entry1[8]; 56 of 21800 endpoints miss, by 0.10 ns in all
  OPEN  hold/func/SS    -16.2 ps, ing_desc[1439] to gen_port[14].u_queue.nonempty; 23 endpoints
  OPEN  hold/func/TT    -10.1 ps, same path; 13 endpoints
  OPEN  hold/func/FF    -23.1 ps, scan_in[7] to u_result_port0.out_data[509] (SI); 18 endpoints
  PASS  port_skew SS / TT: 27.2 / 31.2 ps (at most 33.3); mean 799 / 589 ps
  OPEN  port_skew FF: 45.7 ps, gen_scan_pipe[7].u_scan_pipe.chain_out[2]; mean 465 ps; 6 of 6,850 over
  PASS  slew at SS, TT and FF: 0 pins over, worst rebuffer12317/A 0.319 ns at SS (at most 0.32)
  PASS  drop/VDD 1.49 % at u_slice3, drop/VSS 1.50 % at rebuffer11274 (at most 1.8)
  PASS  drc, routing, lvs, equiv, gatesim, power (735.7 mW at TT), mutants, levels, sdc, constrained

=====================================  =====================  =====================  =====================
figure                                 top-signoff-07         top-signoff-08         top-signoff-09
=====================================  =====================  =====================  =====================
commit                                 4ef6667                (run top-26)           7b66b20
setup WNS at SS                        -29.1 ps (150)         -29.0 ps (222)         -5.4 ps (56)
hold WNS at SS / TT / FF (ps)          -52.0 / -36.4 / -37.0  -24.4 / -14.7 / -25.2  -16.2 / -10.1 / -23.1
hold endpoints missed at SS / TT / FF  31 / 67 / 296          17 / 38 / 48           23 / 13 / 18
port register skew SS / TT / FF (ps)   44.7 / 51.0 / 60.3     44.5 / 52.7 / 61.8     27.2 / 31.2 / 45.7
slew misses (SS)                       30                     1                      0
cell area                              8,382 um2              8,424 um2              8,352 um2
power at TT (sign-off's workload)      735.6 mW               735.8 mW               735.7 mW
IR drop VDD / VSS                      1.49 / 1.48%           1.49 / 1.48%           1.49 / 1.50%
=====================================  =====================  =====================  =====================

The setup misses left are ingress inputs into the queue registers; the hold misses are inputs whose setup
slack takes no delay cell (run top-27). The six port registers over the skew limit at FF are the scan stages of
slice 7 at the die's south-east corner, whose leaf runs 170 um to the root buffer of their tap's tree and back.

Checks of the project on this layout (commit 7b66b20): ``scripts/check_scan_sim.py`` flushed all 40 chains of the
top with its slices' netlists (1,362 shift cycles, 0 wrong bits) and the 4 chains of the slice (1,340 cycles);
``scripts/four_state_sim.py`` passed its 30 items (top: 280 of 280 lookups returned); ``scripts/flat_timing.py``
with the top's final extraction (the layout tool's own) read -11.8 ps setup and -11.7 ps hold at SS and
-17.4 ps hold at FF, and fails as sign-off does. ``make views-koeiachain_nhr`` wrote the top's hand-off views from
this layout (each Liberty corner in a session of its own).
