Whole sign-off of the slice with keep-out halos
===============================================

``signoff run signoff/nhr_slice.toml --out build/signoff/nhr_slice-09`` at commit 2329c7f, on the layout of
run slice-23: that of run slice-21 with a hard halo of 0.5 um around each SRAM macro in the DEF, and the views
of run slice-21 byte for byte. About 5 minutes. **SIGNOFF PASS**, 28 checks passed; ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``goals`` and ``faults`` had nothing to judge. Every figure equals that of run
slice-signoff-08 except the simulator's run time: setup +2.9 ps at SS, hold +3.3 ps at FF, IR drop 0.47% and
0.44%. ``scripts/record_figures.py`` found no figure of ``runs/signoff.csv`` to change.

The release run on the same layout and commit, ``signoff run signoff/nhr_slice.toml --release --out
build/signoff/nhr_slice-release-02`` (run slice-release-02, about 5 minutes), gives **SIGNOFF PASS**, 28
checks passed.
