Seventh whole sign-off run of the slice
=======================================

``signoff run signoff/nhr_slice.toml --out build/signoff/nhr_slice`` on the layout of run slice-20 (the
reference register chosen on extracted wires and the ECO stage, commit 2c8cdf8), about 7 minutes.

A first run on this layout failed only on the pending row ``nhr_slice:slack``, which no longer had a
miss under it, and on ``record`` (the new setup slack). The row was removed, ``runs/signoff.csv`` was
brought up to that run's figures by ``scripts/record_figures.py nhr_slice``, and the whole run was made
again. Verdict::

  SIGNOFF PASS nhr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Excerpts::

  PASS  setup/func/SS   0.013873 ns (at least 0), wr_data[48] to u_nhg_level.input_write_data[48]$_DFF_P_/D
  PASS  hold/func/FF    0.01 ns (at least 0), u_merge_stage2.res_data[131]$_DFF_P_/QN to u_merge_stage2.res_data[448]$_DFF_P_/SI
  PASS  hold/func/SS    0.022352 ns (at least 0)
  PASS  port_skew/func/SS/clk 0.012217 ns (at most 0.033335); 0 of 821 port registers over
  PASS  drop/VDD 0.418 % (at most 0.6); drop/VSS 0.39386 % (at most 0.6)
  PASS  slew/func/SS    0 pins over; worst rebuffer179/A 0.2725 ns (at most 0.32)

===========================  ==============  ==============
figure                       slice-06        slice-07
===========================  ==============  ==============
setup slack, SS              -9.4 ps         +13.9 ps
hold slack, FF               +10.0 ps        +10.0 ps
power (TT, workload)         79.9 mW         79.9 mW
IR drop, worst rail          0.42%           0.42%
cell area                    3,197 um2       3,195 um2
verdict                      FAIL            PASS
===========================  ==============  ==============

The mutant check passes at 90% (85% of the control mutants) and names six survivors that the bench does
not catch; they stay listed as misses of the bench, not of the design:

* 8, 10 and 103: ``pipeline_next``, ``u_root.busy`` and ``!reset`` in the root clock gate's enable stuck
  at 1, and 9: the root gate's test enable stuck at 1. Each only keeps a clock gate open, which no output
  shows; a check of the gate's enable against idle cycles would catch them.
* 96: ``!malformed`` stuck at 1 in the chain level's ``wellformed``, and 101: ``entry_lookup_valid`` stuck
  at 1 in ``entry_lookup_valid && wellformed``. A lookup of a malformed chain entry in a cycle without a
  valid lookup would show them; the bench has no such case yet.

Release run
-----------

``signoff run signoff/nhr_slice.toml --release --out build/signoff/nhr_slice-release`` on the same layout
(commit 2c8cdf8), with the release bars and nothing allowed open: report ``release: true``, verdict::

  SIGNOFF PASS nhr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice is ready for release; release 1.0 of the block waits for the top.
