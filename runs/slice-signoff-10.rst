Whole sign-off of the slice, rebuilt with the stage checks
==========================================================

``signoff run signoff/nhr_slice.toml --out build/signoff/nhr_slice`` within ``make signoff`` at commit 0b7e226,
on a slice rebuilt from synthesis in an empty build folder. The slice's final stage now stops on antenna and
router violations (0 and 0); its final DEF, netlist, LEF and Liberty views are byte for byte those that the flow
of commit 24d1b8b (the layout of run slice-23) gives on this machine. About 5 minutes. **SIGNOFF PASS**, 28
checks passed; ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``goals`` and ``faults`` had nothing to judge.
Every figure equals that of run slice-signoff-09 but the simulator's run time: setup +2.9 ps at SS, hold +3.3 ps
at FF, IR drop 0.47% (``ir_drop_pct`` 0.466). ``scripts/record_figures.py`` found no figure of
``runs/signoff.csv`` to change (0 of 16).
