# Koeiachain-NHR

Koeiachain-NHR is the next-hop and encapsulation chain resolver of an 8 Tb/s segment-routing edge
router. Sixteen ingress ports of 96-bit descriptors feed a top level that queues them, grants up to
eight per cycle to eight identical slices and broadcasts table writes to all of them in one slot every
128 cycles. Each slice (`nhr_slice`, a hardened partition placed eight times) holds a replica of five
tables in 13 SRAM macros, resolves one lookup per cycle in a fixed 9-cycle pipeline and returns a
616-bit result with a stack of up to 16 words. The top (`koeiachain_nhr`) is laid out in ASAP7 for
1.5 GHz at the SS corner. The specification, interface and integration notes are in `doc/`.

![Top level, routed: the eight slices by their abstracts, the top's cells and its signal and clock wires, the ingress ports on the west edge and the result ports on the east (layout of run top-34, commit 0b7e226, `make image-koeiachain_nhr`)](doc/images/koeiachain_nhr.png)

![Slice, routed: the 13 SRAM macros in their columns, the logic bands below and above them and the wires in the channels between them (layout of run slice-23, the same as run slice-21 with keep-out halos, `make image-nhr_slice`)](doc/images/nhr_slice.png)

**Status: the slice is signed off; the top is not.** Both levels are synthesized, placed, routed and
merged to GDS at full size (8 slices of 13 macros). The slice's whole sign-off run (slice-signoff-09,
commit 2329c7f: the layout of run slice-21 with the keep-out halos of run slice-23) gives SIGNOFF PASS: setup
+2.9 ps at SS, hold +3.3 ps at FF, IR drop 0.47%, and so does its release run (`signoff run --release`, same
layout, run slice-release-02), and the slice rebuilt at commit 0b7e226 gives the same (slice-signoff-10). The
top's whole run (top-signoff-14, commit 0b7e226, the layout of run top-34) gives SIGNOFF OPEN: 29 checks pass,
among them slack in both modes
at SS, TT and FF (setup +0.65 ps, hold +0.013 ps at the least), LVS, DRC, equivalence, gate simulation, IR drop
(1.49% and 1.49%), power, mutants, the check of the signed-off partition, the slew limit and the port-register
skew at every corner (27.3, 24.4 and 26.3 ps against 33.3 ps), and the record of its figures. The one open
check is the die-area goal, which stands in `signoff/pending` with its figure and cause; the top's release run
(`signoff run --release`, same layout, run top-release-02) fails on that goal alone. Release 1.0 is not made: the top is not signed
off. The RTL is frozen at commit fcca7f3 (specification, RTL freeze). From a clean clone of commit 0247c57,
`make signoff` rebuilt both layouts byte for byte (DEF, netlists, views; the GDS equal as layouts) and both
sign-off runs gave the same figures; it then stopped at the project's own IR analysis, whose misses are now
listed (runs/clean-rebuild-01). From a clean clone of commit 87fe458, `make signoff` completed in 112 minutes
with the same layouts and figures (runs/clean-rebuild-02). Run top-34 (commits ce8300a to 0b7e226) made the layout
stages stop on their own checks; they found 16 open supply pins at the top's route stage and two rings of wire
on scan_en nets that the signed-off layout of commit e6f8c31 carried, and both are mended: run top-34's layout
keeps that placement and every other net's wiring, and sign-off gives the same figures.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lookups per 128 cycles, lowest slice | at least 127 | 127 | sign-off bench, test=workload (slice-signoff-09) |
| latency, ingress to result | at most 22 cycles | 16 | sign-off bench, test=workload (slice-signoff-09) |
| placed setup WNS at SS, slice | no worse than -33 ps | +47.6 ps | runs/slice-21 (26f8fb7) |
| placed setup WNS at SS, top | no worse than -33 ps | -36.2 ps, missed by 3 ps (the flow's placed timing, ideal clocks; total -0.18 ns) | runs/top-24 (placement of commit 89d92eb, unchanged in 4ef6667) |
| routed setup / hold at SS and FF, slice | no negative slack | +2.9 ps / +3.3 ps (sign-off) | runs/slice-signoff-09 (2329c7f; layout of slice-21 with the halos of slice-23) |
| routed setup / hold, top | no negative slack | +0.65 ps at SS (TT and FF from +88.8 ps) / +0.23 ps at SS, +0.30 ps at TT, +0.013 ps at FF, in both modes (sign-off) | runs/top-signoff-14 (0b7e226; layout of run top-34) |
| router violations, DRC and LVS, slice | none | 0 markers; drc and lvs pass | runs/slice-signoff-09 |
| router violations, wiring faults, DRC and LVS, top | none | 0 router violations, 0 wiring faults (the flow's check); drc and lvs pass | runs/top-signoff-14, runs/top-34 |
| whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks), and PASS with `--release` | runs/slice-signoff-09, slice-release-02 |
| whole sign-off, top | SIGNOFF PASS | OPEN: 29 checks pass, slack, clocks, electrical, levels, drc, lvs and record among them; only goals (the die area) is open, under its pending row | runs/top-signoff-14 (0b7e226) |
| partition utilization at RTL freeze | 66% | 28.7% (missed after three attempts, see doc/design_review.rst row L2) | runs slice-03, slice-10, slice-17 |
| top die area (goal) | at most 208,700 um2 | 243,982 um2 (outlines below 153.1 x 169.6 um did not route in detail) | runs/slice-18 |
| SLVT share | at most 25% of cells | slice 8.3%, top 0.8% | scripts/check_vt.py on the routed slice and placed top (4ef6667) |
| flops behind clock gates | at least 95% | slice 99.94%, top 98.16% | scripts/check_gating.py on the synthesized netlists (4ef6667) |
| SRAM enabled only in a cycle that reads or writes it | always | 0 violations and 0 missed enables in every cycle of 5 bench runs; at 25% load 26,242 enabled macro-cycles in 1,792 traffic cycles of 8 slices | `make ce-check` (tests/ce_monitor_tb.sv) |
| idle standard-cell power | at most 15% of full load | 3.4% (9.4 mW of 274.0 mW; 681.0 mW at full load with the SRAMs by the specification's figures) | scripts/power_workloads.py --jobs 3 at TT on the final layouts of run top-34 (top, OpenROAD extraction) and of run slice-23, both levels extracted, in `make signoff` at commit 0b7e226 (runs/top-signoff-14; the same figures on the layout of commit e6f8c31 in runs/top-signoff-12) |
| 25% load standard-cell power | at most 40% of full load | 30.4% (83.4 mW) | as above |
| static IR drop at full load (sign-off's split) | top 1.8%, slice 0.6% | top 1.49% (VDD), 1.49% (VSS); slice 0.47% (VDD), 0.44% (VSS) | runs/top-signoff-14, runs/slice-signoff-10 |
| static IR drop at 1.25 x full load, both levels summed | at most 3% per rail | VDD 2.44% (top 1.86% + slice 0.58%), VSS 2.42% (1.88% + 0.54%), scaled from sign-off's node voltages. The project's own analysis reads 2.71% and 2.92% with each bump fed along its pad, and **3.43% and 3.48%, over the limit**, with each bump fed at one point a strap (listed in `signoff/pending`) | scripts/ir_map.py --signoff-top/--signoff-slice on runs top-signoff-14 and slice-signoff-10 (maps in doc/images/ir_*.png); scripts/ir_map.py with and without --feed-step 1 on the top's extracted parasitics; all in `make signoff` at commit 0b7e226 (runs/top-signoff-14), the figures of runs/clean-rebuild-02 |
| no control output unknown after reset (four-state) | none | none, on the final layout netlists of both levels (top: 280 of 280 lookups returned; slice: 32 of 32) | scripts/four_state_sim.py on the layouts of runs top-34 and slice-23 (runs/top-signoff-14) |
| scan shift of every chain | all chains flush | top: 40 chains through the slices' netlists, 1,362 shift cycles, 0 wrong bits; slice: 4 chains, 1,340 cycles, 0 wrong | scripts/check_scan_sim.py on the final layout netlists of runs top-34 and slice-23 (runs/top-signoff-14) |
| reset rules (minimum length, first cycle, write slots, random start) | every item | all runs pass | sign-off bench test=reset and test=start, scripts/four_state_sim.py --rtl |
| flat timing across the hierarchy | no negative slack | none: setup +0.65 ps and hold +0.23 ps at SS, hold +0.39 ps at TT (sign-off, with the slices' views, +0.30 ps) and +0.013 ps at FF, in both modes | scripts/flat_timing.py: the whole chip in OpenSTA with every slice's netlist and parasitics, SS, TT and FF, each corner and mode in a session of its own with the reference register that OpenROAD chooses from the top's DEF, the final top's OpenROAD extraction (run top-34's layout, runs/top-signoff-14; the same figures on e6f8c31 in runs/top-signoff-12) |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of both levels (frozen),
the self-checking testbench with the reset rules (all runs pass in the sign-off bench and in the
four-state simulator; mutants 30 of 30 and 18 of 20 control mutants at the top, 90% and 85% at the slice),
equivalence of both levels' netlists with the RTL, the slice placed within the placed-timing target, the
slice as a whole (SIGNOFF PASS), the hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and the SDC of each mode), and at the top its IR drop in sign-off's check, its DRC at the slices'
edges (the slice abstract now shows the slice's own wires in its edge bands), the balance of its scan
chains, its slew limit and its port-register skew at every corner (runs top-signoff-12 to top-signoff-14). The six slice mutants that the sign-off bench misses are listed in runs/slice-signoff-07; the
project's own monitors (`make ce-check`, `make gate-check`) catch five of them, and mutant 103 is caught by
nothing (runs/slice-bench-mutants.rst).

Closed at the top in its last whole runs (top-signoff-12, and top-signoff-13 and top-signoff-14 with the same figures): setup and hold at every corner in both modes. The
top's timing moved from -221 ps to -29 ps with clock trunks split at the mux and balanced in a stage of their
own (runs top-23 and top-24), to -3.8 ps with three stages after routing (runs top-27 and top-29: a skew stage
for the ports' registers, the ECO stage on setup alone, and a fix stage for hold and slew), to -1.5 / -0.66 ps
once the fix stage took its decisions on sign-off's own figures: each corner and mode timed in an OpenROAD
session of its own, equal to sign-off endpoint for endpoint (runs top-30 and top-32), and ending with threshold
trims that need no new wire; and to +0.65 / +0.013 ps with register trims as its last step (run top-33): where a
miss is left at a register or a clock gate, its own clock delay cells and the register itself take other cells
of the same footprint (another threshold, or for a clock delay cell the hold buffer of its size), which moves
its capture clock within the window between its hold and its setup slack and changes no wire. The hold margin
left is thin: +0.013 ps at FF, at a scan input that no trim touched. In functional mode,
setup from the scan inputs into SI pins is a false path (scan_en is 0 there; `scripts/check_scan_deselect.py`
proves it on the layout), which mended the hold of the chain heads at FF (-23.3 ps), out of reach of any delay
cell while that setup was timed.

Closed in run slice-23: keep-outs around the slice's SRAM macros. A hard halo of 0.5 um around each macro is
set at the end of placement, where the floorplan has already cut the rows back, and the DEF carries it from
there; the layout and views are those of run slice-21 byte for byte. Halos set in the floorplan had moved the
global placement (run slice-21) and rings of placement blockage the clock tree (run slice-22), and in both the
detailed route did not close at three crowded places.

Open: the top's placed timing, 3 ps outside its target of -33 ps (-36.2 ps, run top-24). Open and listed in
`signoff/pending`: the 66% partition utilization and with it the top's die goal; the routed stage's
setup and hold in the flow's own view (-43.9 / -26.1 ps before the ECO, skew and fix stages, run top-34); and the project's
own IR analysis of the top, which feeds each bump at one point on each strap under its pad and reads 2.70% and
2.80% against the top's share of 2.25%, and 3.43% and 3.48% for both levels against 3%, at 1.25 times full
load. Fed along each pad it reads 1.98% and 2.24% (sums 2.71% and 2.92%), and sign-off's ir check passes at
1.49% at full load; the difference is the feed model (runs clean-rebuild-01 and clean-rebuild-02).

Known weaknesses: the top meets timing by thin margins (setup +0.65 ps at SS, hold +0.013 ps at FF; these
slacks lie beyond the constraints' own allowance of 20 ps of setup and 8 ps of hold uncertainty and the 5%
on-chip variation derate of every cell and wire), so any change to its layout must run the fix stage again; the fix stage's trims decide on its session's estimates and
only the exact figures keep them, and its register trims put two hold buffers (`HB2xp67`, which the platform
keeps out of synthesis and repair) into the clock tree (run top-33); the ECO stage's repair still works on the
layout tool's extraction, which reads the register trunks about 5% lighter than sign-off's; the fix stage's
routes of changed nets close rings of wire on the scan_en tree's nets, which are kept from repair, and the
router's finishing pass opens them only with those nets released for it (run top-34); that pass reports 6
markers on every routed top, clean or not, which the router's rule check and sign-off's drc do not find, and
the count is not judged; the slice's detailed
route closes at three crowded places only for the global placement of run slice-21 (runs slice-21, slice-22 and
slice-23); the SRAM
macros have typical-only timing views, so every path through them at SS and FF is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `nhr_pkg.sv`, the wrappers in `lib/`, the top in `top/`, the slice in `slice/` |
| `sim/` | simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | transaction-level reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stages (OpenROAD commands) and make settings per level, CI targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own target checks |
| `tests/` | the enable monitor and the bad cases that each own check must fail on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Building and testing

The installed sign-off command `signoff` is a tool this project needs, with the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA (`sta`, for the
flat timing of the whole chip), Verilator, KLayout and Python 3. `build/` is a link to a folder under `/var/cache`, made by hand and not committed.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
macro-enable and root clock-gate monitors, the layout flow of both levels through detailed routing,
`signoff run --early` on each placed layout, the project's own checks (the database check on each level's
routed DEF, unrouted nets and open supply pins among its items; stage slack and router violations; floorplan and scan, the slice abstract's edge bands, SLVT share, clock gating, the proof of the
functional mode's false setup paths from the scan inputs (`scripts/check_scan_deselect.py`), and the bad
cases in `tests/run_cases.sh`), and the equivalence of the last netlist of each level with the RTL. A miss
fails it unless `signoff/pending` lists it under its exact key (level, stage and item; a key is never a
pattern). The layout stages stop on their own checks: a wiring fault after any routing step of the top, a
router violation after the top's routed edits, and an antenna or router violation in either level's final
stage. From a clean clone, CI passed at commit c9e209d in 20.1
minutes (1,204 s) on this machine, alone, at 4138da2 in 31.1 minutes beside a sign-off run and at ce8300a in
21.0 minutes beside a layout run; before the checks of run top-34, at a7bb147 in 20.3 minutes, at 9383559 in
21.2 minutes beside a power run, and at fc319aa in 17.4 minutes beside a `make signoff` run; earlier at 0e44c0b, 360ca6a and deea592 in 18.6, 18.5 and 19.5 minutes. Earlier, it took 23 to 25 minutes (commits ddef576, 705440d, e0bfdb8, 225e95f, c6ed265, 4656c6f and
5234bf3).

Other targets: `make final-nhr_slice views-nhr_slice` builds the slice to GDS, through its routed repair (`make eco-nhr_slice`), with its hand-off views
(LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/nhr_slice/`; `make route-koeiachain_nhr`
builds the top through routing (its clock tree in two stages: the tree, `flow/top/cts.tcl`, and the
balancing with the repair after it, `flow/top/balance.tcl`, in a session of its own), `make eco-koeiachain_nhr` adds the repair on the routed database and
`make final-koeiachain_nhr` the skew and fix stages (the fix stage times each corner and mode in an OpenROAD
session of its own, as sign-off does), the fill, checks, extraction and the GDS merged with the slices' own.
`make signoff` builds every level to GDS and runs the whole sign-off of the slice, then of the top, and
the project's power, IR (its own analysis with point feeds, judged against `signoff/pending`; the same with
feeds along each pad; the maps in `doc/images` from the sign-off runs' node voltages), four-state, flat
timing, scan-exception and scan-flush scripts. From a clean clone it took 112 minutes on this machine
(runs/clean-rebuild-02). `make image-nhr_slice image-koeiachain_nhr` redraws the layout pictures from
the final DEFs. A stage reruns only when the content of its inputs or settings changes.
