Twelfth whole sign-off run of the top
=====================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr-12`` on the layout of commit
e6f8c31 (run top-33: the layout of commit 9195896 with the fix stage's register trims, nine cells of the same
footprints changed and no wire), over the slice of run slice-21 (unchanged, SIGNOFF PASS in run
slice-signoff-08). About 37 minutes, beside the power script. Verdict: **SIGNOFF OPEN**, 29 checks passed; the
only open check is ``goals`` (the die-area goal, under its pending row); ``frozen``, ``antenna``, ``rebuilt``
and ``faults`` had nothing to judge. ``record`` passed on the figures of run top-signoff-11, and
``scripts/record_figures.py`` has since written this run's three changed figures (setup and hold slack, power)
into ``runs/signoff.csv``.

::

  PASS  setup/func/SS   +0.652 ps, ing_desc[240] to gen_port[2].u_queue.entry0[8]
  PASS  hold/func/SS    +0.232 ps, ing_desc[1055] to gen_port[10].u_queue.nonempty
  PASS  hold/func/TT    +0.296 ps, u_slice4/res_data[354] to u_result_port4.out_data[354]
  PASS  hold/func/FF    +0.013 ps, u_result_port6.out_data[606] to u_result_port6.out_data[342] (SI)
  PASS  hold/shift/SS, TT, FF  +0.758 / +0.296 / +0.013 ps; setup in both modes at TT and FF from +88.8 ps
  PASS  port_skew SS / TT / FF: 27.3 / 24.4 / 26.3 ps (at most 33.3); mean 799 / 589 / 465 ps; 0 of 6,846 over
  PASS  slew at SS, TT and FF: 0 pins over, worst rebuffer12317/A 0.3186 ns at SS (at most 0.32)
  PASS  drop/VDD 1.49 % at u_slice3, drop/VSS 1.49 % at rebuffer11274 (at most 1.8)
  PASS  drc (258 rules), routing, lvs, equiv, gatesim, power (735.6 mW at TT), mutants, levels, sdc,
        constrained, exceptions, record
  OPEN  goals: die_area_um2 2.4398e+05 (at most 2.087e+05)

=====================================  =====================  ======================
figure                                 top-signoff-11         top-signoff-12
=====================================  =====================  ======================
commit                                 9195896                e6f8c31
setup WNS at SS                        -1.5 ps (2)            +0.65 ps (0)
hold WNS at SS / TT / FF (ps)          -0.63 / -0.15 / -0.66  +0.23 / +0.30 / +0.013
hold endpoints missed at SS / TT / FF  1 / 1 / 5              0 / 0 / 0
port-register skew SS / TT / FF        27.3 / 24.4 / 26.3 ps  27.3 / 24.4 / 26.3 ps
cell area                              8,339 um2              8,339 um2
power at TT (sign-off's workload)      735.6 mW               735.6 mW
IR drop VDD / VSS                      1.49 / 1.49%           1.49 / 1.49%
exceptions (excepted endpoints)        11 (12)                11 (12)
=====================================  =====================  ======================

Timing is met at every corner in both modes: the top's last slack misses are closed. The top is still not
signed off, since its die-area goal is open (243,982 against 208,700 um2; the slice's outline, run slice-18
and review row L2). The hold margin at FF is thin, 0.013 ps at a scan input inside a result port's chain that
no step of this run touched (it read the same in run top-signoff-11).

Checks of the project on this layout (commit e6f8c31, run beside or after the sign-off run):
``scripts/check_scan_sim.py`` flushed all 40 chains of the top with its slices' netlists (1,362 shift cycles,
0 wrong bits, 42 items); ``scripts/four_state_sim.py`` passed its 30 items (top: 280 of 280 lookups returned);
``scripts/check_scan_deselect.py`` passed (8 SI pins); ``scripts/power_workloads.py --jobs 3`` at TT passed its
96 items with the figures of run top-signoff-11 to the 0.1 mW (standard cells 274.0 mW at full load, 83.4 mW at
25% load, 30.4%, and 9.4 mW idle, 3.4%; 681.0 mW with the SRAMs by the specification's figures), since no cell
changed its size; ``scripts/ir_map.py`` on this run's node voltages gives 2.44% (VDD) and 2.42% (VSS) for both
levels summed at 1.25 times full load, maps redrawn; ``make views-koeiachain_nhr`` rewrote the top's views.

``scripts/flat_timing.py`` now times the whole chip in OpenSTA, with each corner's and mode's reference register
chosen in OpenROAD from the top's DEF, as sign-off chooses it, and the sequential libraries read without the clock
gates' when condition. It passed its 14 items and read sign-off's figures in both modes: setup +0.65 ps and hold
+0.23 ps at SS, hold +0.013 ps at FF (shift mode +0.76 ps at SS). On the way: the layout tool's timer, run on the
layout of 9195896, had read -18.1 ps of hold at FF on ``scan_out[0]``, which sign-off passes by 36 ps (it gives
an output path little common-path credit from the reference register); OpenSTA on the same layout read the four
FF hold misses of functional mode that sign-off read, each within 0.05 ps, and a fifth endpoint at 0.00 ps that
sign-off passed by 0.03 ps. On this layout, OpenSTA with the reference register that the
layout tool's session had chosen (``gen_port[13].u_queue.entry0[14]`` at SS, where sign-off chose
``u_result_port0.out_data[468]``) read -2.9 ps setup and -3.4 ps hold at SS, and with sign-off's choice read
sign-off's figures exactly; and shift mode, read with the libraries as shipped, left the registers behind the
clock gates out of the mean and read -3.1 ps of hold at FF. With the typical corner added (``--slice-view-typical``,
the slices' TT view for the reference session), it passed its 20 items on this layout: at TT hold +0.39 ps at
``u_result_port4.out_data[354]``, which sign-off, reading the slice through its TT view, passes by 0.30 ps, and the
references of every corner and mode were sign-off's own registers.

Release run
-----------

``signoff run signoff/koeiachain_nhr.toml --release --out build/signoff/koeiachain_nhr-release`` on the same
layout and commit (2c05dcc, records only since e6f8c31), about 21 minutes: **SIGNOFF FAIL**, 29 checks passed,
``goals`` failed on the die-area goal alone (2.4398e+05 um2, at most 2.087e+05), which a release run may not leave
open; ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge. Release 1.0 is therefore not made.
