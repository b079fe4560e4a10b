Thirteenth whole sign-off run of the top
========================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr-13`` at commit 2329c7f: the top's
layout of commit e6f8c31, unchanged, over the slice of run slice-23 (the layout of run slice-21 with the keep-out
halos in its DEF; the slice's views byte for byte those of run slice-21, the slice's GDS the same layout). Only
the merge of the top's GDS with the slice's ran again. About 20 minutes, beside a slice sign-off run and a
clean rebuild. Verdict: **SIGNOFF OPEN**, 29 checks passed, ``goals`` open (the die area, under its pending
row); ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge.

Every figure of the report equals that of run top-signoff-12 except the simulator's run time (3.9 s against
5.3 s): setup +0.65 ps at SS, hold +0.23 / +0.30 / +0.013 ps at SS, TT and FF, port-register skew 27.3 /
24.4 / 26.3 ps, IR drop 1.49% on each rail, 735.6 mW at TT. ``scripts/record_figures.py`` found no figure of
``runs/signoff.csv`` to change.
