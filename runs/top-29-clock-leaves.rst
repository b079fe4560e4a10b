Top: clock leaves that run back to a far root buffer
====================================================

In run top-signoff-09 the port-register skew failed at FF alone (45.7 ps against 33.3 ps, 6 registers), on the
scan stages ``gen_scan_pipe[7].u_scan_pipe.chain_out[*]`` at the die's south-east corner (y = 0.3 to 0.5 um).
Their clock path, traced on sign-off's parasitics: the row node of the east strip's register trunk at
y = 88 um, the tap ``clock_tap_free_east3`` at y = 1.9 um beside them, then the root buffer of the tap's tree at
y = 172 um, among the row's other registers, then their leaf buffers at y = 0.5 um again. The leaf runs 170 um
north and 170 um back; that wire does not shrink at FF as the cells do, so these registers stood near the mean
at SS and 41 to 46 ps after it at FF. The skew stage had no delay cell on their path to take out, and in the
fastest flavour their buffers gained too little.

A trial by hand on the final database of run top-27 (commit 7b66b20), timed on sign-off's parasitics at each
corner in a session of its own (the ports' registers, the middle of the early and late arrival, as the check
reads them):

- The three leaves that stand within 3 um of the tap and 171 to 173 um from the root (the only such leaves of the
  top) were moved onto the tap's net: they came 128 ps earlier at SS.
- Five delay cells in front of them: SS worst -38.4 ps (the root's two other leaves, whose loads had left
  its net, came earlier), TT -22.0 ps, FF -31.2 ps.
- One delay cell in front of the root's other loads: SS worst -25.3 ps, TT -22.0 ps, FF -31.2 ps; every port
  register within the limit at every corner.

That sequence is now the fix stage's first step (commit 4cc5226): leaves over 100 um from their root and
within a quarter of that from their tap are moved to the tap's net, with delay cells for the arrival they skip
at SS (counted at 27 ps a cell) and, once routed, cells back in front of the root's other loads for what those
gained, from a quarter of a cell up. On the ECO database of run top-27 it moved the same three leaves with five
cells, found the root's other loads 8.7 ps earlier and gave them one cell. The fix stage's hold rounds then ran
as before: setup -10.1 ps, hold -26.0 ps on sign-off's parasitics, 974 delay cells and 29 repeaters.

A session at each corner on the result (same reading as above): SS -25.3 to +22.2 ps, TT -21.8 to +21.2 ps,
FF -31.2 to +21.0 ps, no port register beyond 33.3 ps. This reading puts the FF mean 5.6 ps above
sign-off's (470.2 against 464.6 ps on the layout of run top-signoff-09), where sign-off read the latest
register 45.7 ps after the mean and this reading 40.7 ps. Sign-off of this layout: run top-signoff-10.
