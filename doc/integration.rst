================================
Koeiachain-NHR integration notes
================================

Koeiachain-NHR is delivered as one hard block, ``koeiachain_nhr``, of about 330 x 660 um (first
estimate). It contains the eight hardened ``nhr_slice`` partitions, and the chip connects only to
the top level. The prefix-lookup block abuts its west edge, and the packet modifier sits across a
channel on its east edge. The ports and their rules are given in the *Koeiachain-NHR interface*,
and the pins per edge in the *Koeiachain-NHR specification*, section Pins.

Levels
======

================== ============================= =============================================
Level              Instances                     Use at the chip level
================== ============================= =============================================
``koeiachain_nhr`` one                           placed as a hard block
``nhr_slice``      ``u_slice0`` to ``u_slice7``  inside the top, views given for flat timing
================== ============================= =============================================

Clocks
======

``clk`` (1.5 GHz, 666.7 ps) and ``scan_clk`` (100 MHz, 10 ns) enter at the middle of the west
edge. A clock mux selected by ``scan_mode`` drives one tree inside the block, which also clocks the
slices. ``scan_mode`` is a static test signal and is changed only while both clocks are stopped,
because the mux is not glitch-free.

Reference edge
==============

The port budgets count from the mean clock arrival at the port registers of the block, not from
the ``clk`` pin. The chip-level clock tree must therefore clock the registers of the prefix-lookup
block and of the packet modifier that face these ports at that mean arrival. A neighbour that
times its path from the ``clk`` pin instead sees the budget plus the insertion delay.

================ ================ ========================================================
Ports            Outside, setup   Meaning
================ ================ ========================================================
``ing_valid``,   300 ps           the lookup block drives the pins within 300 ps after the
``ing_desc``                      reference edge
``ing_ready``    300 ps           the pins are valid at most 346.7 ps after the reference edge
``res_valid``,   330 ps           the pins are valid at most 316.7 ps after the reference edge
``res_data``
scan ports       3 ns             against ``scan_clk``
================ ================ ========================================================

The setup figures include 20 ps of clock uncertainty. For hold, the outside minimum is 0 ps on
each port, with 8 ps of uncertainty. In functional mode the scan ports are timed with the budgets of
the data ports, except setup from ``scan_in`` into the SI pins of the top's chain heads, which is false
there (``scan_en`` is 0, so those flops take D); the top's Liberty views leave that exception out (the
timing model keeps no exception with ``-to``), so they time those inputs tighter than the block
needs.

=========== ================================= =====================================
Corner      Insertion delay, ``clk`` pin to   Skew of the port registers
            reference edge
=========== ================================= =====================================
SS          799 ps                            27 ps from the mean at the most
TT          589 ps                            24 ps
FF          465 ps                            26 ps
=========== ================================= =====================================

The figures are the mean clock arrival at the port registers and their largest distance from it, as
the whole sign-off runs top-signoff-12 and top-signoff-14 measured them on the routed top (commit e6f8c31 and
run top-34, the same placement and clock wires; 27.3, 24.4 and 26.3 ps). Every one of the 6,846 port registers lies within the limit of 33 ps of the mean at every corner.

Hand-off views
==============

``make views`` builds the views of both levels from a clean checkout, together with the layouts that
they are taken from. The views of each level are written from its final layout into
``build/LEVEL/views/``, and its GDS is placed in ``build/LEVEL/final/``.

=========== ================== =========== ===================================================
View        Level              Corner      File
=========== ================== =========== ===================================================
GDS         ``koeiachain_nhr`` all         ``final/koeiachain_nhr.gds``, slices merged in
GDS         ``nhr_slice``      all         ``final/nhr_slice.gds``, SRAMs as abstracts
LEF         ``koeiachain_nhr`` all         ``views/koeiachain_nhr.lef``
LEF         ``nhr_slice``      all         ``views/nhr_slice.lef``
Liberty     ``koeiachain_nhr`` SS, TT, FF  ``views/koeiachain_nhr_SS.lib``, ``_TT.lib``, ``_FF.lib``
Liberty     ``nhr_slice``      SS, TT, FF  ``views/nhr_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
netlist     ``koeiachain_nhr`` all         ``views/koeiachain_nhr.v``, scan stitched
netlist     ``nhr_slice``      all         ``views/nhr_slice.v``, scan stitched
SPEF        ``koeiachain_nhr`` all         ``views/koeiachain_nhr.spef``
SPEF        ``nhr_slice``      all         ``views/nhr_slice.spef``
SDC         ``koeiachain_nhr`` all         ``views/koeiachain_nhr.func.sdc``, ``.shift.sdc``
SDC         ``nhr_slice``      all         ``views/nhr_slice.func.sdc``, ``.shift.sdc``
=========== ================== =========== ===================================================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Each Liberty view is
written in a session of its own, because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the level above. The views are timed with the
functional constraints less ``set_driving_cell``, because a timing model counts the driving cell
of the clock port into every arc. The top-level views take each slice as its Liberty view of the
same corner, and the top's wires as OpenROAD's extractor reads them, which is what sign-off runs; the
top's SPEF view and ``final/koeiachain_nhr.spef`` are that extraction. The constraints that they were written from are kept as ``views/LEVEL.sdc``, with the
reference pins of the port budgets written out.

The kit has one set of extraction rules, so one SPEF serves all three corners. The SDC views are
the constraints of each mode as sign-off reads them. They take the port budgets against the mean
clock arrival of the layout from the sign-off helper ``/opt/signoff/sdc.tcl``, which must be
present where they are read.

The slice abstract blocks M1 to M5 over its whole outline and keeps its M6 straps, which are also
its VDD and VSS pins, so that the top can route over it on M6 between the straps and on M7. M2 and
M4 stay open 0.3 um along the west and east edges for pin access, except where the slice's own wires
lie: a wire on a pin's own track shows as part of that pin, and every other one as an obstruction
(``scripts/check_edge_bands.py`` checks the abstract against the routed slice). The top-level abstract blocks every layer that the top
uses over its outline, since the level above routes nothing across the block. Its VDD and VSS pins
are the pieces of M9 strap under the 16 um bump pads of each net, in the checkerboard bump map of
the specification (Power grid and IR drop). Its data pins are on M4 at a 96 nm pitch at the west and east edges,
and the scan pins on M3 at a 384 nm pitch, 42 at the north edge (``scan_mode``, ``scan_en``, ``scan_in[7:0]``
and the scan pins of slices 0, 1, 4 and 5) and 40 at the south edge (``scan_out[7:0]`` and those of slices 2,
3, 6 and 7).

The SRAM timing inside the Liberty views rests on typical-only macro models with a 10% derate, so
the SRAM paths in these views are estimates.

Supplies and power
==================

VDD and VSS bumps alternate on a 50 um pitch over the whole outline on M9. M8 and M9 carry power
only. The static drop limit is 3% per rail at 1.25 times full-load power, shared between the top
and the slices. At full load the top drops 1.49% (VDD) and 1.49% (VSS) and a slice 0.47% and 0.44%
(runs top-signoff-14 and slice-signoff-10); at 1.25 times full load the two levels sum to 2.44% and 2.42%,
scaled from sign-off's node voltages. The project's own analysis of the same layouts reads 2.71% and 2.92%
with each bump fed along its pad, and 3.43% and 3.48%, over the limit, with each bump fed at a single point
on each strap under it (runs clean-rebuild-02 and top-signoff-14); the supply network of the chip should feed the pads over
their whole area, as sign-off assumes.

=============== ============================= =================================================
Workload        Standard cells, typical       With the SRAMs by the specification's figures
=============== ============================= =================================================
full load       274.0 mW                      about 681 mW
25% load        83.4 mW (30.4% of full load)  about 205 mW
idle            9.4 mW (3.4% of full load)    about 30 mW
=============== ============================= =================================================

These figures come from ``scripts/power_workloads.py --jobs 3`` at TT on the final layouts of run top-34
(run top-signoff-14, as on the layout of commit e6f8c31 in run top-signoff-12; the top's parasitics from
OpenROAD's extraction) and of run slice-23, both levels
with their extracted parasitics, each over a window of four
128-cycle frames that ends the bench's full-load window, the last traffic of the 25% load run and the end
of the idle run. The top's own cells take 61.0 mW at full load and 6.5 mW idle. The SRAMs have
typical-only views, so every figure that includes them is an estimate. The sign-off command's own power
check reads 735.6 mW in all at TT over the full-load window (runs top-signoff-12 and top-signoff-14). At 25% load no macro is
enabled in a cycle that neither reads nor writes it (``make ce-check``).

Port-0 write pacing
===================

Table writes share port 0 with lookups and are written in one slot per 128-cycle frame, one macro
word per slot. Software paces its writes at one macro word per frame. An update that replaces a
list or expansion entry and then the NHG word pointing to it is three macro words, written over
three frames (384 cycles). Faster writing fills the write buffer, lowers ``ing_ready[0]`` and holds
back the lookups of port 0. An entry in use is replaced by writing a new entry and then changing
the pointer.

The tables are not cleared by reset. After power-up, software writes each entry that traffic can
reach before sending that traffic.

Reset
=====

* ``rst_n`` is active low and may be asserted and released at any phase of ``clk``.
* It must stay low for at least 4 cycles of ``clk``, with ``clk`` running.
* A reset is needed after power-up and after shift mode, before functional traffic.
* All ``ing_ready`` outputs fall two or three cycles after ``rst_n`` falls. Descriptors in flight
  and pending table writes are dropped, and the table contents are kept.
* Software rewrites the entries that it was updating when the reset came.

Scan
====

The block has 40 scan chains, shifted by ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1: 8 in
the top of 1,201 to 1,234 flops and 4 in each slice of 1,211 or 1,212 flops. A flush of every chain
takes 1,362 shift cycles (``scripts/check_scan_sim.py`` on the final netlists of run top-34, run top-signoff-14). The chain numbering
is given in the *Koeiachain-NHR interface*, section Top-level ports.

Status and open items
=====================

The slice (``nhr_slice``) is signed off: its whole sign-off run gives SIGNOFF PASS on the layout of run
slice-23 (runs slice-signoff-09 at commit 2329c7f and slice-signoff-10 at commit 0b7e226). The top
(``koeiachain_nhr``) is not signed off; its last whole run is top-signoff-14 (commit 0b7e226, the layout of run
top-34: the placement of commit e6f8c31, with the two rings of wire on scan_en nets that layout carried opened),
SIGNOFF OPEN: it meets setup and hold at SS, TT and FF in both modes (setup +0.65 ps, hold +0.013 ps at the
least), and its release run fails on the die-area goal alone (run top-release-02). Each open item stands in
``signoff/pending`` with its figure and cause:

* the die area of 243,982 um2 against the goal of 208,700 um2, with the slice at 28.7% utilization
  against 66%;
* the project's own IR analysis with point feeds at the bumps (above): top 2.70% and 2.80% against its
  share of 2.25%, both levels 3.43% and 3.48% against 3%, at 1.25 times full load;
* inside the layout flow, the top's setup and hold after routing in the flow's own view, -43.9 and -26.1 ps
  (run top-34), which the ECO, skew and fix stages after it close.

The slice's DEF carries a hard halo of 0.5 um on every side of each SRAM macro (run slice-23), which no
cell enters; an ECO inside the slice that legalizes with the DEF keeps to it.

The SRAM macros have typical-only timing views, so every path through them is an estimate at SS and FF.
