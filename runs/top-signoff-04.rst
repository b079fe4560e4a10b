Fourth whole sign-off run of the top
====================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr`` on the layout of commit a95e6f5
(the top grid of run top-18 over the slices of run slice-19, the clock tree of run top-14), 51 minutes, with
the slice's run slice-signoff-06 under ``build/signoff/nhr_slice``. Verdict: SIGNOFF FAIL, 22 checks
passed; ``record`` failed on the new figures, which were then copied into ``runs/signoff.csv``; ``ir``,
``drc``, ``slack``, ``clocks``, ``electrical``, ``levels`` and ``goals`` open under pending rows.

::

  OPEN  ir      drop/VDD 1.7519 % (at most 1.8), 12.3 mV at output16615 (348.975, 388.26)
                drop/VSS 1.9677 % (at most 1.8), 13.8 mV at rebuffer12635 (342.603, 14.31)
  OPEN  slack   setup/func/SS: -0.13315 ns, u_result_port0.out_data[261] to res_data[261]
                hold/func/SS: -0.034708 ns, scan_in[24] to gen_scan_pipe[4].u_scan_pipe.to_slice[0]
                hold/func/FF: -0.028564 ns, scan_in[6] to u_result_port0.out_data[445]/SI
  OPEN  clocks  port_skew SS / TT / FF: 61.6 / 69.6 / 85.4 ps (at most 33.3)
  OPEN  electrical  slew at SS: 9 pins over, worst 0.3297 ns (at most 0.32)
  OPEN  drc     rule/M4.S.2: 10 markers at the east edges of column B's slices

==========================================  ====================  ====================
figure                                      top-signoff-03        top-signoff-04
==========================================  ====================  ====================
static drop at full load, VDD / VSS         4.67% / 3.96%         1.75% / 1.97%
setup WNS at SS                             -99.6 ps              -132.9 ps
hold WNS at SS / FF                         -13.6 / -51.8 ps      -34.7 / -28.6 ps
port register skew SS / TT / FF             77 / 110 / 120 ps     62 / 70 / 85 ps
mean port register arrival SS / TT / FF     860 / 630 / 493 ps    909 / 658 / 510 ps
slew pins over the limit at SS              17                    9
M4.S.2 markers (490 of 2,450 windows)       6                     10
power at TT, workload window                718.8 mW              728.3 mW
cell area                                   8,232 um2             8,617 um2
==========================================  ====================  ====================

The grid brought the top's drop to within 0.17 points of its share; the worst VSS node is a cell of the
east strip at the die's south-east corner. The denser M7 and the M8 and M9 mesh raised the global-route
overflow of the top from 597 to 2,599 gcell edges, and the result registers of slice row 0 now clock
about 180 ps after the reference edge, which sets the worst setup path. The power script (``scripts/power_workloads.py --jobs 3``,
63 minutes beside this run) read 263.4 mW of standard cells at full load, 77.9 mW (29.6%) at 25% load and
6.8 mW (2.6%) idle, 670 mW with the SRAM estimate, and passed (96 items). Not run on this layout: the
flat timing script.
