Seventh whole sign-off run of the top
=====================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr`` on the layout of commit
4ef6667 (the merged flow of run top-24: split clock trunks with their balance stage, far gate registers on
gates of their own, the scan_en tree and chain balance, the grid of run top-22, flops sized, constraints
read after extraction), over the slice of run slice-21 (its abstract as of commit 78c862d, signed off again
on that abstract: SIGNOFF PASS, 28 checks). About 40 minutes beside the power run. Verdict: SIGNOFF FAIL,
23 checks passed; ``record`` failed on the new figures, which ``scripts/record_figures.py koeiachain_nhr``
then wrote into ``runs/signoff.csv``; ``ir`` and ``drc`` failed only on their pending rows, which had
nothing left under them and were removed; ``slack``, ``clocks``, ``electrical`` and ``goals`` open under
pending rows.

::

  OPEN  setup/func/SS  -29.1 ps, ing_desc[575] to gen_port[5].u_queue.full; 150 of 21800 endpoints miss, by 0.81 ns in all
  OPEN  hold/func/SS   -52.0 ps, u_slice3/scan_out[3] to gen_scan_pipe[3].u_scan_pipe.chain_out[3]; 31 endpoints
  OPEN  hold/func/TT   -36.4 ps, same path; 67 endpoints
  OPEN  hold/func/FF   -37.0 ps, scan_in[7] to u_result_port0.out_data[509] (SI); 296 endpoints, 1.73 ns in all
  OPEN  port_skew SS / TT / FF: 44.7 / 51.0 / 60.3 ps (at most 33.3); mean 799 / 589 / 465 ps; 9 / 6 / 9 of 6,850 over
  OPEN  slew at SS: 30 pins over, worst rebuffer8789/A 0.408 ns (at most 0.32); 12 at TT, 11 at FF
  PASS  drop/VDD 1.49 % at u_slice3, drop/VSS 1.48 % at rebuffer11274 (at most 1.8)
  PASS  drc (no M4.S.2 marker left), routing, lvs, equiv, gatesim, power (735.6 mW at TT), mutants, levels

==========================================  ====================  ====================
figure                                      top-signoff-06        top-signoff-07
==========================================  ====================  ====================
commit                                      1099647               4ef6667
setup WNS at SS                             -221.5 ps             -29.1 ps
setup endpoints missed at SS, total         2,654                 150, 0.81 ns
hold WNS at SS / TT / FF                    -5.2 / -5.0 / -14.7   -52.0 / -36.4 / -37.0
                                            ps                    ps
hold endpoints missed at FF                 154                   296
port register skew SS / TT / FF             52.6 / 80.8 / 94.2    44.7 / 51.0 / 60.3
                                            ps                    ps
mean clock arrival at the port registers    932 / 678 / 528 ps    799 / 589 / 465 ps
slew pins over the limit at SS              81                    30
static drop at full load, VDD / VSS         1.98% / 1.85%         1.49% / 1.48%
M4.S.2 markers                              2                     0
top scan chains (flops)                     838 to 1,407          1,201 to 1,234
cell area                                   8,938 um2             8,382 um2
==========================================  ====================  ====================

Setup misses now sit on ingress inputs at SS only (TT and FF pass). The hold misses are on scan paths: the
scan outputs of slice 3 into the top's scan stages at the south end of the column channel, and ``scan_in``
ports into the scan inputs of the result registers; the ECO stage's hold rounds were undone, since the rows
around those registers had no room for the buffers (run top-24). The nine port registers over the skew
limit are those scan stages, which stand on a leaf of their own about 45 ps after the mean. The 30 slew
misses are at the far end of north-south wires of 230 to 320 um between two repeaters of the setup repair.

Checks of the project on this layout (commit 4ef6667): ``scripts/check_scan_sim.py`` flushed all 40 chains of
the top with its slices' netlists (1,362 shift cycles, 0 wrong bits) and the 4 chains of the slice (1,340
cycles); ``scripts/four_state_sim.py`` found no unknown control output after reset at either level (top: 280 of
280 lookups returned; slice: 32 of 32); ``scripts/check_floorplan.py`` passes every item of the top (61),
chains included; ``scripts/flat_timing.py`` with the top's final extraction read -29.2 ps setup and -26.1 ps
hold at SS and -29.0 ps hold at FF, and fails as sign-off does.

Power on this layout: ``scripts/power_workloads.py --jobs 3 --top-spef build/koeiachain_nhr/final/koeiachain_nhr.spef``
(about 45 minutes, beside the sign-off run) passed its 96 items: standard cells at TT 274.9 mW at full load,
83.7 mW (30.5%) at 25% load and 9.4 mW (3.4%) idle; 681.9 mW at full load with the SRAM estimate. Drop maps at
1.25 times full load from this run's node voltages (``scripts/ir_map.py --signoff-top``, with run
slice-signoff-08 for the slice): top 1.86% on each rail, summed with the slice's 0.58% and 0.54% to 2.44% and
2.40% against 3%.

``make views-koeiachain_nhr`` then wrote the top's hand-off views from this layout: the LEF abstract, Liberty
at SS, TT and FF (each corner in a session of its own), the netlist, the SPEF and the SDC of each mode, with
the slice's views of run slice-signoff-08 beside them.
