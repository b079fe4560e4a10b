Tenth whole sign-off run of the top
===================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr-10`` on the layout of commit
4cc5226 (run top-29: the flow of run top-27 with the fix stage's first step for clock leaves that run back to a
far root buffer), over the slice of run slice-21 (unchanged, SIGNOFF PASS in run slice-signoff-08). About 37
minutes beside the power run. Verdict: SIGNOFF FAIL, 27 checks passed, ``record`` among them; ``clocks`` failed
only on its pending row, which had nothing left under it and was removed; ``slack`` and ``goals`` open under
pending rows.

::

  OPEN  setup/func/SS   -3.8 ps, ing_desc[93] to u_write_assembler.table_code[2]; 21 of 21800 endpoints miss, by 0.03 ns in all
  OPEN  hold/func/SS    -13.8 ps, ing_desc[1439] to gen_port[14].u_queue.nonempty; 14 endpoints
  OPEN  hold/func/TT    -9.7 ps, same path; 13 endpoints
  OPEN  hold/shift/FF   -23.3 ps, scan_in[7] to u_result_port0.out_data[509] (SI); 19 endpoints
  PASS  port_skew SS / TT / FF: 27.2 / 24.2 / 26.2 ps (at most 33.3); mean 799 / 589 / 465 ps; 0 of 6,850 over
  PASS  slew at SS, TT and FF: 0 pins over, worst rebuffer12317/A 0.319 ns at SS (at most 0.32)
  PASS  drop/VDD 1.49 % at u_slice3, drop/VSS 1.50 % at rebuffer11274 (at most 1.8)
  PASS  drc, routing, lvs, equiv, gatesim, power (735.7 mW at TT), mutants, levels, sdc, constrained, record

=====================================  =====================  =====================  ====================
figure                                 top-signoff-08         top-signoff-09         top-signoff-10
=====================================  =====================  =====================  ====================
commit                                 (run top-26)           7b66b20                4cc5226
setup WNS at SS                        -29.0 ps (222)         -5.4 ps (56)           -3.8 ps (21)
hold WNS at SS / TT / FF (ps)          -24.4 / -14.7 / -25.2  -16.2 / -10.1 / -23.1  -13.8 / -9.7 / -23.3
hold endpoints missed at SS / TT / FF  17 / 38 / 48           23 / 13 / 18           14 / 13 / 19
port register skew SS / TT / FF (ps)   44.5 / 52.7 / 61.8     27.2 / 31.2 / 45.7     27.2 / 24.2 / 26.2
slew misses (SS)                       1                      0                      0
cell area                              8,424 um2              8,352 um2              8,352 um2
power at TT (sign-off's workload)      735.8 mW               735.7 mW               735.7 mW
IR drop VDD / VSS                      1.49 / 1.48%           1.49 / 1.50%           1.49 / 1.50%
=====================================  =====================  =====================  ====================

What is left of timing are inputs: the setup misses are ingress inputs (the write assembler's and the queues'
registers), the hold misses inputs whose setup slack takes no delay cell (runs top-27 and top-29). With the
die-area goal they are the only open items of the top's sign-off.

Checks of the project on this layout (commit 4cc5226): ``scripts/check_scan_sim.py`` flushed all 40 chains of the
top with its slices' netlists (1,362 shift cycles, 0 wrong bits; the slice's 4 chains, 1,340 cycles, in run
top-signoff-09, its netlist unchanged); ``scripts/four_state_sim.py`` passed its 30 items (top: 280 of 280
lookups returned); ``scripts/flat_timing.py`` with the top's final extraction (the layout tool's own, which reads
differently from sign-off's, run top-25) read -11.8 ps setup and -11.5 ps hold at SS and -17.8 ps hold at FF,
and fails as sign-off does. ``make views-koeiachain_nhr`` wrote the top's hand-off views from this layout (each
Liberty corner in a session of its own).
