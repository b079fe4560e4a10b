Scan stages, keep-out ring, write copies and a clock trunk
==========================================================

Runs top-11 and top-12 left the top about 300 ps short of setup and 150 ps short of hold after routing,
for three causes: the scan ports of the middle slice rows could not meet the functional port budget,
the write broadcast drove eight transports from one register, and the clock tree clocked the top's
registers 1.0 to 1.4 ns behind the clock pin and up to 400 ps apart. This run takes all three fixes
together, on the slice view of run slice-16 (insertion delay 413 ps).

- RTL: a plain flop at each end of every slice chain (``nhr_scan_pipe``, 64 in all, review row L3),
  and the dispatch stage's write word and valid kept once for each slice column.
- Floorplan: a ring of hard placement blockages around each slice, 1.08 um across and one row above
  and below, as the tap halo; every top keep-out item of the floorplan check now passes.
- Placement: ``scan_clk`` gets its port buffer by hand and ``scan_en`` its buffer tree with the case
  lifted (the first whole sign-off of the top, run top-signoff-01, had found both missing).
- Clock tree: an own trunk of BUFx24 nodes from the mux to one node per slice row in the west strip and
  the column channel, taps for the fences and for the free registers nearest each node, the builder
  below the taps and gates only, and BUFx2 delays walked down from the mux until every register meets
  the latest slice's registers. The first version hung every free register on one node at the mux:
  the scan stages by the east edge then came last and held all branches back to 1,111 ps. With the
  free registers on the nearest node, the common arrival is 860 ps; 117 of the write word copies stay
  25 to 80 ps later, behind gate copies that placement spread into the row channel.
- A new stage repairs the routed database on extracted parasitics (``10_eco.odb``).

``make final-koeiachain_nhr`` (commit 926f6c8, 4 threads), SS, functional mode:

=========================================== ======================= =========================
figure                                      run top-12              this run
=========================================== ======================= =========================
placed WNS / TNS (ps)                       -202.4 / -1,466         -9.5 / -21.7
after the tree: WNS / TNS / hold (ps)       -609.7 / -174,649       -67.4 / -3,190 / +1.1
register latency after the tree (ps)        1,121 to 1,412          about 800 to 940
routed WNS / TNS / hold (ps)                -443.4 / -679,061       -124.4 / -45,564 / -51.5
after the ECO stage: WNS / TNS / hold (ps)  (no such stage)         -124.4 / -48,383 / -6.9
router violations, wiring faults            0, 0                    0, 0
=========================================== ======================= =========================

The worst routed ends are the grant loop from the ingress queues through the allocator into the
dispatch request registers (-124 ps). It met at placement (+18 ps); after the tree it pays about 80 ps
of on-chip variation on clock paths of 860 ps that part near the mux, and its wires grew at routing.
The ECO stage mended hold (-51.5 to -6.9 ps) but found no setup gain it could route. The remaining
hold ends are chain steps into the late write word copies.

Not run in this record: the fast corner in the flow (sign-off times it), and the shift mode.
