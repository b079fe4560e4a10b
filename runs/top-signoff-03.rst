Third whole sign-off run of the top
===================================

``signoff run signoff/koeiachain_nhr.toml --record --out build/signoff/top-03 -j 4`` on the layout of run
top-14 (commit 139d3df), 63 minutes, of which the DRC deck took about 38. Verdict: SIGNOFF FAIL, 23 checks
passed (among them lvs, rtl, equiv, gatesim, routing, grid, power, structure, crossings, sdc, constrained,
exceptions, coverage, bench and mutants); failed ir, clocks and levels; open, under their pending rows,
drc, slack and electrical. The figures are recorded in ``runs/signoff.csv``.

::

  slack       setup/func/SS -99.6 ps (scan_in[4] to a top chain step; the grant loop follows at -97 ps),
              hold/func/SS -13.6 ps, hold/func/FF -51.8 ps
  electrical  slew over 0.32 ns at 17 pins at SS, the worst 0.366 ns
  clocks      port register skew 77 ps at SS, 110 ps at TT, 120 ps at FF (limit 33 ps)
  ir          drop/VDD 4.67%, drop/VSS 3.96% at full load (limit 1.8%), worst inside slices 7 and 0
  drc         M4.S.2: 6 markers in 490 of 2,450 windows, at the east edges of column B's slices
  levels      the slice's own run (slice-signoff-05) fails on IR

=============================  ==============  ==============  ==============
figure                         top-signoff-01  top-signoff-02  top-signoff-03
=============================  ==============  ==============  ==============
checks passed                  23              20 (stopped)    23
setup slack at SS              -1,596 ps       -104.6 ps       -99.6 ps
hold slack at FF               -833 ps         -65.6 ps        -51.8 ps
slew misses at SS              464 pins        29 pins         17 pins
port register skew at SS       1,077 ps        not reached     77 ps
M4.S.2 markers drawn           14              not reached     6
power at TT (workload)         not read        not read        718.8 mW
=============================  ==============  ==============  ==============

The power of this run is taken over the workload's full-load frames, with the SRAMs by their
typical-only views, so it and the IR figures are estimates. The mean clock arrival at the port
registers, which the integration notes give as the reference edge, is 860 ps at SS, 630 ps at TT and
493 ps at FF.
