First whole sign-off run of the top
===================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/top-01 -j 4`` on the first GDS of the top
(commit 62e8d35: scan stages, the final stage and the GDS merge, with the tree of run top-11), 77 minutes,
of which the DRC deck took 45. Verdict: SIGNOFF FAIL, 23 checks passed, among them lvs, rtl, equiv,
gatesim, routing, grid, ir, power, crossings, sdc, constrained, exceptions, coverage and mutants.

Failed::

  structure   600 unread inputs: bits 39 to 0 of the descriptors of ports 1 to 15 (reserved)
  drc         M4.S.2: 14 markers in the 490 windows drawn of 2,450, at the slices' west and east edges
              (x = 25.0, 178.1, 188.1, 341.2 um) and a few over the slices
  slack       setup -1.60 ns, hold -1.81 ns at SS: this layout's tree had clock latencies of up to 2.6 ns
  clocks      port skew 1.08 ns at SS; clock slew 118 ps at four scan stage clock pins at TT
  electrical  slew over 0.32 ns at 464 pins at SS, the worst on scan_en at the clock gates' SE pins;
              scan_clk without a port buffer
  levels      the slice's own run had not judged this GDS
  record      no row in runs/signoff.csv

The unread inputs were listed under ``[[allow]]`` (commit 615768b), the scan_en tree and the scan_clk
buffer were added to placement, and the tree was rebuilt (run top-13). The DRC markers sit where the
top's M4 wires meet the slices' own M4 shapes by their edges; the slice abstract pulls its M4 blockage
back 0.3 um from the pin edges for pin access, which leaves the top's router room that the slice's
GDS already uses. Not yet fixed.
