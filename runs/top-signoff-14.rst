Fourteenth whole sign-off run of the top
========================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/koeiachain_nhr`` within ``make signoff`` at commit
0b7e226, on the layout of run top-34: placement and pins those of commit e6f8c31 byte for byte, every net's
wiring the same but for the two nets of the scan_en tree whose rings of wire the fix stage now opens, and the
clock-gate copies' supply pins connected from the clock-tree stage on (the final stage had connected them
before too). About 25 minutes, beside a CI run. Verdict: **SIGNOFF OPEN**, 29 checks passed, ``goals`` open
(the die area, under its pending row); ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge.

The figures are those of runs top-signoff-12 and top-signoff-13: setup +0.65 ps at SS (``setup_slack_ns``
0.000652), hold +0.23 / +0.30 / +0.013 ps at SS, TT and FF, port-register skew 27.3 ps at SS, IR drop 1.49%,
735.6 mW at TT, 0 router violations, drc and lvs pass. ``scripts/record_figures.py`` found no figure of
``runs/signoff.csv`` to change (0 of 17).

Excerpt of the report::

  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  OPEN  goals        2 of 3 items passed
          fail die_area_um2: 2.4398e+05 (at most 2.087e+05) [open: 243,982 um2 (349.3 x 698.5 um) ...]
  PASS  record       19 of 19 items passed
  SIGNOFF OPEN koeiachain_nhr (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The rest of ``make signoff`` at commit 0b7e226, on the layouts of runs top-34 and slice-23, which started from the
top's fix stage at 11:12 UTC (the stages before it, and the slice, built from 09:18 in the same folder) and ended
at 12:57 UTC, exit 0:

==================================================  ========================================================
step                                                result
==================================================  ========================================================
``power_workloads.py --top-spef``                   PASS, 96 items: 274.0 mW of standard cells at full load,
                                                    83.4 mW at 25% load (30.4%), 9.35 mW idle (3.4%); 681.0
                                                    mW with the SRAM estimates
IR, own analysis, point feeds, through the gate     OPEN: top 2.698% (VDD) and 2.798% (VSS) against 2.25%,
                                                    sums 3.425% and 3.478% against 3%, each listed under its
                                                    exact key; the slice 0.726% and 0.681% passes
IR, feeds along each pad (``--feed-step 1``)        PASS, 10 items: top 1.984% and 2.242%, sums 2.710% and
                                                    2.923%
IR maps from the sign-off runs' node voltages       sums 2.439% (VDD) and 2.418% (VSS) at 1.25 times full
                                                    load; the maps in ``doc/images`` unchanged byte for byte
``four_state_sim.py``                               PASS, 30 items; 280 of 280 lookups returned on the top's
                                                    layout netlists, 32 of 32 on the slice's
``flat_timing.py --top-spef``                       PASS, 20 items: setup +0.65 ps and hold +0.23 ps at SS,
                                                    hold +0.39 ps at TT and +0.01 ps at FF
``check_scan_deselect.py``, ``check_scan_sim.py``   PASS; 4 chains of the slice (1,340 shift cycles) and 40
                                                    of the top (1,362) flushed, no wrong bit
==================================================  ========================================================

These are the figures of runs top-signoff-12 and clean-rebuild-02 on the layout of commit e6f8c31.

The release run on the same layout and commit, ``signoff run signoff/koeiachain_nhr.toml --release --out
build/signoff/koeiachain_nhr-release`` (run top-release-02, about 26 minutes, alone), gives **SIGNOFF FAIL**: 29
checks passed, ``goals`` failed on the die area alone (243,982 against 208,700 um2), as in run top-release-01.
