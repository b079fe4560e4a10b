Sixth whole sign-off run of the top
===================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr`` on the layout of commit
1099647 (the layout of run top-signoff-05 with the ECO stage's two hold rounds of run top-20), over the
slice of run slice-signoff-07, about 42 minutes. Verdict: SIGNOFF FAIL, 23 checks passed; ``record``
failed on the new figures, which were then written into ``runs/signoff.csv`` by
``scripts/record_figures.py koeiachain_nhr``; ``ir``, ``drc``, ``slack``, ``clocks``, ``electrical`` and
``goals`` open under pending rows. ``levels`` passes: the slice's own run is signed off.

::

  OPEN  setup/func/SS  -0.22147 ns, ing_desc[670] to gen_port[6].u_queue.full$_DFF_P_/D; 2654 of 21792 endpoints miss
  OPEN  hold/func/SS   -0.00519 ns, u_slice6/res_data[371] to u_result_port6.out_data[371]$_DFF_P_/D; 37 endpoints miss
  OPEN  hold/func/FF   -0.014698 ns, u_slice6/scan_out[0] to gen_scan_pipe[6].u_scan_pipe.chain_out[0]$_DFF_P_/D; 154 endpoints miss
  OPEN  port_skew SS / TT / FF: 52.6 / 80.8 / 94.2 ps (at most 33.3); mean 932.2 / 678.1 / 527.6 ps
  OPEN  slew at SS: 81 pins over, worst u_dispatch.wr_word[220]$_DFF_P_/SE 0.4492 ns (at most 0.32)
  OPEN  drop/VDD 1.9756 % at rebuffer13407 (180.792, 435.78); drop/VSS 1.8467 % at u_slice3 (at most 1.8)
  OPEN  drc  rule/M4.S.2: 2 markers at (341.24, 19.36), slice 7's east edge, in the 490 windows drawn
  PASS  levels, lvs, equiv, gatesim, power (726.1 mW at TT), mutants, routing, sdc, constrained

==========================================  ====================  ====================  ====================
figure                                      top-signoff-04        top-signoff-05        top-signoff-06
==========================================  ====================  ====================  ====================
commit                                      a95e6f5               dded9c4               1099647
setup WNS at SS                             -132.9 ps             -220.8 ps             -221.5 ps
hold WNS at SS / FF                         -34.7 / -28.6 ps      -14.6 / -39.1 ps      -5.2 / -14.7 ps
hold endpoints missed at SS / FF            not kept              405 / 1,051           37 / 154
port register skew SS / TT / FF             62 / 70 / 85 ps       51 / 77 / 91 ps       53 / 81 / 94 ps
slew pins over the limit at SS              9                     82                    81
static drop at full load, VDD / VSS         1.75% / 1.97%         1.97% / 1.85%         1.98% / 1.85%
M4.S.2 markers (490 of 2,450 windows)       10                    2                     2
cell area                                   8,617 um2             not kept              8,938 um2
levels                                      fail (slice open)     pending row stale     pass
==========================================  ====================  ====================  ====================

The hold rounds took the misses from 1,051 to 154 endpoints at FF and left setup where it was. Of the 81
slew misses at SS, 70 are scan-enable pins of the dispatch and write-buffer registers behind one long
branch of the ``scan_en`` tree (``load_slew104689``, 0.449 ns): the layout stages hold ``scan_en`` at 0
by case analysis, so no repair sees that net. A repair of the routed top with ``scan_en`` free
(``repair_design`` with incremental routing, outside the project tree) found 204 slew misses and 1,128
long wires in the flow's view, added 1,632 buffers and resized 1,170 cells, and left setup at -418 ps and
1,395 slew misses with ``scan_en`` free; it was not kept. A second try on the same database kept ``scan_en`` free with its paths
false (as untimed as in sign-off's functional mode) and gave the routed repair one round for hold and
limits: it saw 2,042 pins at or over its limits (its own margins and edge-rate rules, against sign-off's 81),
added 1,650 buffers and 3,730 hold buffers, and the router left 99,069 violations, so the round was undone
(setup -223.0 ps, hold -1.5 ps, unchanged). A tree of its own for ``scan_en``, built with the other trees
and kept out of later repairs, is the next step.

Checks of the project on this layout (commit 1099647): ``scripts/check_scan_sim.py`` flushed all 40 chains
of the top with its slices' netlists (1,535 shift cycles, 0 wrong bits) and the 4 chains of the slice
(1,340 cycles); ``scripts/four_state_sim.py`` found no unknown control output after reset at either level
(top: 280 of 280 lookups returned; slice: 32 of 32); ``scripts/flat_timing.py`` with the top's extraction
read -222.9 ps setup and -1.4 ps hold at SS, +0.3 ps hold at FF, on the flow's own extraction.

Power on this layout: ``scripts/power_workloads.py --jobs 3 --top-spef build/koeiachain_nhr/final/koeiachain_nhr.spef``
(47 minutes, beside other runs) passed its 96 items: standard cells at TT 262.5 mW at full load, 77.8 mW
(29.6%) at 25% load and 7.2 mW (2.8%) idle; 669.5 mW at full load with the SRAM estimate. Drop maps at
1.25 times full load from this run's node voltages (``scripts/ir_map.py --signoff-top``): top 2.46% (VDD) and
2.30% (VSS), with the slice's 0.52% and 0.49% summing to 2.99% and 2.80% against 3%.

Where the setup misses lie, by register group, in the flow's timing of this final layout (SS, the flow's
own extraction and reference register; worst slack at the groups' data inputs and outputs, outside the
project tree):

=============================  ========  ==============  ==============  ======================
group                          flops     D (setup)       Q (setup)       clock arrival
=============================  ========  ==============  ==============  ======================
``gen_port[*].u_queue``        1,872     -222.9 ps       -201.4 ps       985 to 1,007 ps
``u_dispatch``                 790       -201.4 ps       -167.4 ps       about 1,013 ps
``u_write_buffer``             592       -180.2 ps       -84.7 ps        about 1,009 ps
``u_transport*``               1,680     -167.4 ps       -35.8 ps        about 991 ps
``u_result_port*``             5,144     -28.1 ps        -134.0 ps       1,024 to 1,037 ps
``gen_scan_pipe[*]``           64        -93.7 ps        -143.5 ps       about 1,033 ps
=============================  ========  ==============  ==============  ======================

The queue and dispatch registers miss on both sides by similar amounts, so moving their clocks alone
(useful skew) cannot close them: the ingress path from the queues through the dispatch into the
transport registers misses by 170 to 220 ps in logic and wire, beside the reference offset of the port
budgets.
