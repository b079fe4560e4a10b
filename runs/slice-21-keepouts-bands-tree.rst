Slice: macro keep-outs, edge bands of the abstract and a shorter clock tree
===========================================================================

Three changes were judged together on the slice of run slice-20: a hard halo of 0.5 um around every SRAM
macro, an abstract whose edge bands show the slice's own wires to the top, and a clock tree with less
insertion delay. The tree and the abstract are kept and the slice signs off with them. The halos still
stop the detailed route, so they stay out of the flow.

Clock tree
----------

The top balances its registers to the slices' registers, so the slice's insertion delay comes back at the
top as derated latency on every port path. The tree of run slice-20 was built from the whole buffer list,
and most of its 461.9 to 485.9 ps came from small buffers in series between the two levels of clock gates
(the root gate, then the gate of each pipeline group). Trees were built on the placed slice of the first
keep-out attempt below and timed after a global route, since the estimates at the tree alone hid the cost
of wires that cross the macro columns:

==============================================  ===============  ============================  ==========
tree                                            at the tree      registers after global route  hold at
                                                (ps)             (ps, min to max)              groute
==============================================  ===============  ============================  ==========
whole buffer list (slice-20)                    439.0 to 467.0   504.7 to 619.2                -135.6 ps
SLVT BUFx12f, x16f, x24, BUFx24 root            330.6 to 359.9   370.2 to 416.4                -23.0 ps
as above, clusters of 32 sinks within 50 um     329.5 to 358.2   up to 668.3                   -249.0 ps
as above, clusters of 20 sinks within 25 um     339.7 to 364.6   378.4 to 467.1                -48.1 ps
SLVT BUFx16f and x24 only                       345.1 to 380.3   411.7 to 532.0                -93.6 ps
==============================================  ===============  ============================  ==========

The smaller clusters put a branch from channel 1 to channel 2 at mid height, where no horizontal layer
crosses the macros, and global routing took it round them at over 200 ps. ``flow/slice/cts.tcl`` now builds
the tree from BUFx12f, BUFx16f and BUFx24 in SLVT with a BUFx24 root and the tree's own clusters, with the
clock wires estimated on M5 as before. The tree is no shallower (11 to 14 cells from the port, the two gates
included, against 10 to 13): the delay is saved in each stage. The tree's 311 buffers are SLVT (RVT
before), and the SLVT share of the routed slice is 8.3% (7.8% before).

Edge bands
----------

``flow/slice/abstract.py`` now also reads the final DEF of the same layout. Every M2 and M4 shape of the
routed slice (wire, via, patch or pin) within 0.3 um of the west or east edge joins its net's pin where that
net has a pin on the same layer, and is obstructed otherwise; the rest of the band stays open, unlike the
pin-track bands of run top-19. On this layout 1,973 shapes joined 829 pins, and 422 on M2 and 310 on M4 were
obstructed. ``scripts/check_edge_bands.py`` (in CI, with a bad case in ``tests/run_cases.sh``) holds every
such shape to a pin of its own net or an obstruction in the LEF::

  new abstract:       PASS band.west.M2 0_open_of_463, band.west.M4 0_open_of_390,
                      PASS band.east.M2 0_open_of_1471, band.east.M4 0_open_of_1210
  slice-20 abstract:  FAIL band.west.M2 348_open_of_463, band.west.M4 180_open_of_390,
                      FAIL band.east.M2 1123_open_of_1471, band.east.M4 568_open_of_1210
  bad case:           FAIL band.west.M4 2_open_of_3, FAIL band.east.M2 2_open_of_3

Keep-outs
---------

With the halo of commit 4346bac in ``flow/slice/macros.tcl`` the floorplan check passed all 26 keep-out
items on the placed DEF, but the detailed route did not close. It stopped with 2,576 violations after three
starts that brought the count no lower, left 2,184 after the sizing pass, and the ECO stage then refused
the layout for its wiring faults.
With the placement density lowered from 0.72 to 0.62 it stalled again at about 2,340 and was stopped. Both
times the violations sat in the same three places: the mouths of channels 1 and 3 under the write band
(x 40 to 50 and 125 to 140 um, y 145 to 155 um) and channel 3 where it passes between the upper and lower
macros (y 65 to 75 um). The cell area there was the same as without halos, and the tree was not the cause:
without halos the same tree routed clean. The halos were taken out again, and the pending row stays.

Result
------

``make final-nhr_slice views-nhr_slice`` without halos (6 threads, about 14 minutes, the detailed route
9.3 minutes against 11.7 in run slice-20)::

  stage cts: setup wns 22.4 ps tns 0.0 ps, hold wns 10.0 ps, 23148 cells
  stage route: setup wns 1.4 ps tns 0.0 ps, hold wns 2.0 ps, 25006 cells, cell area 3320.4 um2
  stage eco: setup wns 1.5 ps tns 0.0 ps, hold wns 10.3 ps, 25014 cells, hold slow 30.8 ps fast 10.3 ps
  stage final: setup wns 1.4 ps tns 0.0 ps, hold wns 10.6 ps, 25014 cells, cell area 3321.2 um2

``signoff run signoff/nhr_slice.toml --out build/signoff/nhr_slice`` (about 16 minutes on a shared
machine)::

  PASS  setup/func/SS   0.002854 ns (at least 0), wr_data[30] to u_nhg_level.input_write_data[30]$_DFF_P_/D
  PASS  hold/func/FF    0.003312 ns (at least 0), u_nhg_level.read_origin[12]$_DFF_P_/QN to u_nhg_level.entry_origin[12]$_DFF_P_/D
  PASS  port_skew/func/SS/clk 0.0090952 ns (at most 0.033335), u_merge_stage2.res_valid$_SDFF_PP0_/CLK at 0.3099, mean 0.319
  PASS  drop/VDD 0.466 % (at most 0.6); drop/VSS 0.435 % (at most 0.6)
  SIGNOFF PASS nhr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``runs/signoff.csv`` was brought up to this run by ``scripts/record_figures.py nhr_slice``.

===================================  =====================  =========================
figure                               slice-20 / signoff-07  slice-21
===================================  =====================  =========================
tree latency at the tree             461.9 to 485.9 ps      326.1 to 354.4 ps
tree skew at the tree                24.0 ps                28.2 ps
clock buffers, cells from the port   327, 10 to 13          311, 11 to 14
view min / max clock tree path (SS)  413 / 469 ps           279 / 326 ps
reference register, sign-off SS      502.5 ps               about 319 ps (mean)
port register skew, sign-off SS      12.2 ps                9.1 ps
setup slack, sign-off SS             +13.9 ps               +2.9 ps
hold slack, sign-off FF / SS         +10.0 / +22.4 ps       +3.3 / +32.5 ps
setup / hold, flow after the ECO     +7.9 / +10.1 ps        +1.5 / +10.3 ps
DRC, router violations               0, 0                   0, 0
IR drop VDD / VSS                    0.42 / 0.39%           0.47 / 0.44%
power (TT, workload)                 79.9 mW                81.3 mW
cell area                            3,195 um2              3,186 um2
macro keep-outs in the DEF           none                   none (halos do not route)
band shapes open in the abstract     2,219 of 3,534         0 of 3,534
verdict                              PASS                   PASS
===================================  =====================  =========================

The view's latency fell by 134 ps at its shortest and 143 ps at its longest path. Both slacks are thinner
than before: sign-off read 1.4 ps more setup and 7 ps less hold at FF than the flow's final report.

Not run: the top on the new views, so the M4.S.2 markers, the top's port budgets and its hold with the
shorter slice tree are unchecked; a routing blockage that keeps the slice's own wires out of the bands; the
release run; halos with wider channels or channel regions fitted to the halos.
