Eleventh whole sign-off run of the top
======================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr-11`` on the layout of commit
9195896 (run top-32, form 6; commit 3d7a35e rebuilds the same database byte for byte), over the slice of run
slice-21 (unchanged, SIGNOFF PASS in run slice-signoff-08). The stages up to the ECO are those of commit 4cc5226;
the fix stage decides on sign-off's own figures, and the functional constraints make setup from ``scan_in``
into SI pins a false path (runs top-30 and top-31). About 37 minutes. Verdict: SIGNOFF FAIL, 27 checks passed;
``slack`` and ``goals`` open under pending rows; ``record`` failed on the figures of run top-signoff-10, which
``scripts/record_figures.py`` has since replaced in ``runs/signoff.csv`` with this run's.

::

  OPEN  setup/func/SS   -1.534 ps, ing_desc[766] to gen_port[7].u_queue.full; 2 of 21792 endpoints miss, by 1.6 ps in all
  OPEN  hold/func/SS    -0.629 ps, ing_desc[287] to gen_port[2].u_queue.full; 1 endpoint
  OPEN  hold/func/TT    -0.142 ps, ing_desc[287] to gen_port[2].u_queue.nonempty; 1 endpoint
  OPEN  hold/func/FF    -0.510 ps, ing_desc[287] to gen_port[2].u_queue.full; 4 endpoints, by 0.8 ps in all
  OPEN  hold/shift/FF   -0.658 ps, same path; 5 endpoints, by 1.5 ps in all
  PASS  port_skew SS / TT / FF: 27.3 / 24.4 / 26.3 ps (at most 33.3); mean 799 / 589 / 465 ps; 0 of 6,850 over
  PASS  slew at SS, TT and FF: 0 pins over, worst rebuffer12317/A 0.319 ns at SS (at most 0.32)
  PASS  drop/VDD 1.49 % at u_slice3, drop/VSS 1.49 % at rebuffer11274 (at most 1.8)
  PASS  drc, routing, lvs, equiv, gatesim, power (735.6 mW at TT), mutants, levels, sdc, constrained, exceptions
  FAIL  record: exceptions 11 (10 recorded), excepted endpoints 12 (4), hold slack -0.66 ps (-23.3 ps)

=====================================  =====================  ====================
figure                                 top-signoff-10         top-signoff-11
=====================================  =====================  ====================
commit                                 4cc5226                9195896
setup WNS at SS                        -3.8 ps (21)           -1.5 ps (2)
hold WNS at SS / TT / FF (ps)          -13.8 / -9.7 / -23.3   -0.63 / -0.15 / -0.66
hold endpoints missed at SS / TT / FF  14 / 13 / 19           1 / 1 / 5
port-register skew SS / TT / FF        27.2 / 24.2 / 26.2 ps  27.3 / 24.4 / 26.3 ps
cell area                              8,352 um2              8,339 um2
power at TT (sign-off's workload)      735.7 mW               735.6 mW
IR drop VDD / VSS                      1.49 / 1.50%           1.49 / 1.49%
exceptions (excepted endpoints)        10 (4)                 11 (12)
=====================================  =====================  ====================

The new exception is the functional mode's false setup from the scan inputs into the SI pins of the top's chain
heads; ``scripts/check_scan_deselect.py`` proves on this layout that SE is held at 0 at each of the 8 SI pins
that a scan input reaches in that mode. What is left of timing are ingress inputs into the control registers of
queues 2 and 7 (run top-32); with the die-area goal they are the only open items of the top's sign-off.

Checks of the project on this layout (commit 9195896): ``scripts/check_scan_sim.py`` flushed all 40 chains of the
top with its slices' netlists (1,362 shift cycles, 0 wrong bits); ``scripts/four_state_sim.py`` passed its 30
items (top: 280 of 280 lookups returned); ``scripts/check_scan_deselect.py`` passed (8 SI pins); ``scripts/
power_workloads.py --jobs 3`` at TT, with the top's final SPEF from OpenROAD's extraction, passed its 96 items:
standard cells 274.0 mW at full load (top 61.0 mW), 83.4 mW at 25% load (30.4%), 9.4 mW idle (3.4%), 681.0 mW
with the SRAMs by the specification's figures; ``scripts/ir_map.py`` on this run's node voltages gives, at 1.25
times full load, 2.44% (VDD) and 2.42% (VSS) for both levels summed, maps redrawn in ``doc/images/``;
``scripts/flat_timing.py`` with the same SPEF first read -25.4 ps setup and -14.4 ps hold at SS and -29.0 ps
hold at FF: it timed SS and FF in one session of the layout tool's timer against the reference register of the
top's slow session, chosen without parasitics. It now times each corner in a session of its own against that
corner's reference register, chosen on the top's extraction (the same registers as sign-off's at SS), and reads
-1.9 ps setup and -0.85 ps hold at SS, both on the paths that sign-off reads at -1.5 and -0.63 ps, and -18.1 ps
hold at FF on the output ``scan_out[0]``, which sign-off passes: the layout tool's timer gives that path 13 ps of
common-path credit from the reference register, where sign-off's +36.4 ps on the same path (late reference
arrival near 500 ps) implies some 70. The same script run in OpenROAD
(``openroad`` for both sessions) had not ended its first flat session after 30 minutes and was stopped. ``make
views-koeiachain_nhr`` rewrote the top's hand-off views from this layout on OpenROAD's extraction.
