# Koeiachain-NHR

Koeiachain-NHR is the next-hop and encapsulation chain resolver of an 8 Tb/s segment-routing edge
router. Sixteen ingress ports of 96-bit descriptors feed a top level that queues them, grants up to
eight per cycle to eight identical slices and broadcasts table writes to all of them in one slot every
128 cycles. Each slice (`nhr_slice`, a hardened partition placed eight times) holds a replica of five
tables in 13 SRAM macros, resolves one lookup per cycle in a fixed 9-cycle pipeline and returns a
616-bit result with a stack of up to 16 words. The top (`koeiachain_nhr`) is laid out in ASAP7 for
1.5 GHz at the SS corner. The specification, interface and integration notes are in `doc/`.

![Top level, placed (commit a95e6f5)](doc/images/koeiachain_nhr.png)

**Status: not signed off.** Both levels are synthesized, placed, routed and merged to GDS at full size
(8 slices of 13 macros). The slice's whole sign-off run (slice-signoff-06, commit a95e6f5) passes 25
checks, its static IR drop among them (0.42% against 0.6%, with the grid of run slice-19), and misses
setup by 9.4 ps at SS on its reset input after the re-route. The top's whole run (top-signoff-04,
commit a95e6f5) passes 22 checks, LVS, equivalence, gate simulation, power and mutants among them, and
meets its VDD drop share (1.75%), but misses setup (-133 ps) and hold (-35 ps), its VSS drop (1.97%
against 1.8%), the skew of its port registers and the slew limit at 9 pins, and its DRC finds 10 M4
spacing markers at the slices' edges. Every miss stands in `signoff/pending` with its figure and cause. The RTL is frozen at commit
fcca7f3 (specification, RTL freeze).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lookups per 128 cycles, lowest slice | at least 127 | 127 | sign-off bench, test=workload (slice-signoff-06) |
| latency, ingress to result | at most 22 cycles | 16 | sign-off bench, test=workload (slice-signoff-06) |
| placed setup WNS at SS, slice | no worse than -33 ps | +19.7 ps | runs/slice-16 (bd37a5d) |
| placed setup WNS at SS, top | no worse than -33 ps | -0.1 ps | runs/top-14 (139d3df) |
| routed setup / hold at SS and FF, slice | no negative slack | -9.4 ps / +10.0 ps (sign-off) | runs/slice-signoff-06 (a95e6f5) |
| routed setup / hold, top | no negative slack | -132.9 ps at SS / -34.7 ps at SS, -28.6 ps at FF (sign-off) | runs/top-signoff-04 (a95e6f5) |
| router violations, DRC and LVS, slice | none | 0 markers; drc and lvs pass | runs/slice-signoff-06 |
| router violations, DRC and LVS, top | none | 0 router violations; lvs passes; 10 M4.S.2 markers in the DRC windows drawn, at the slices' east edges | runs/top-signoff-04 (a95e6f5) |
| whole sign-off, slice | SIGNOFF PASS | FAIL: 25 checks pass; slack fails, ir and record failed on rows updated after the run | runs/slice-signoff-06 (a95e6f5) |
| whole sign-off, top | SIGNOFF PASS | FAIL: 22 checks pass; record fails; ir, drc, slack, clocks, electrical, levels and goals open under pending rows | runs/top-signoff-04 (a95e6f5) |
| partition utilization at RTL freeze | 66% | 28.7% (missed after three attempts, see doc/design_review.rst row L2) | runs slice-03, slice-10, slice-17 |
| top die area (goal) | at most 208,700 um2 | 243,982 um2 (outlines below 153.1 x 169.6 um did not route in detail) | runs/slice-18 |
| SLVT share | at most 25% of cells | slice 5.8%, top 0.9% | scripts/check_vt.py on the routed slice and placed top (commit f888c92) |
| flops behind clock gates | at least 95% | slice 99.94%, top 98.16% | scripts/check_gating.py on the synthesized netlists (commit f888c92) |
| SRAM enabled only in a cycle that reads or writes it | always | 0 violations and 0 missed enables in every cycle of 5 bench runs; at 25% load 26,242 enabled macro-cycles in 1,792 traffic cycles of 8 slices | `make ce-check` (tests/ce_monitor_tb.sv) |
| idle standard-cell power | at most 15% of full load | 2.6% (6.8 mW of 263.4 mW; 670 mW with the SRAMs by the specification's figures) | scripts/power_workloads.py --jobs 3 at TT on the final layouts of commit a95e6f5, both levels extracted (runs/top-signoff-04) |
| 25% load standard-cell power | at most 40% of full load | 29.6% (77.9 mW) | as above |
| static IR drop at full load (sign-off's split) | top 1.8%, slice 0.6% | top 1.97% (VSS), slice 0.42% (VDD) | runs/top-signoff-04, runs/slice-signoff-06 |
| static IR drop at 1.25 x full load, both levels summed | at most 3% per rail | VDD 2.72%, VSS 2.96% (top from a rerun of sign-off's own drop scripts with each slice at 79.9 mW) | runs/top-18-grid, maps in doc/images/ir_*.png |
| no control output unknown after reset (four-state) | none | none, on synthesized and layout netlists of both levels | scripts/four_state_sim.py (commit 926f6c8) |
| reset rules (minimum length, first cycle, write slots, random start) | every item | all runs pass | sign-off bench test=reset and test=start, scripts/four_state_sim.py --rtl |
| flat timing across the hierarchy | no negative slack | -224.2 ps setup at SS (the flow's own extraction, against sign-off's -133 ps), -24.1 ps hold at SS, -20.6 ps at FF | scripts/flat_timing.py with the final top's extraction (a95e6f5) |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of both levels (frozen),
the self-checking testbench with the reset rules (all runs pass in the sign-off bench and in the
four-state simulator, mutants 30 of 30 and 18 of 20 at the top), equivalence of both levels' netlists
with the RTL, both levels placed within the placed-timing target, the slice's static IR drop, and the
hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
SDC of each mode).

Open, each listed in `signoff/pending`: the top's setup and hold and the slice's 9.4 ps setup miss; the
skew of the top's port registers; its slew misses on a few long wires; the M4 spacing markers where the
top's wires meet the slices' edges; the top's VSS drop; the 66% partition utilization and with it the
top's die goal; keep-outs around the slice's SRAM macros (built, but left out of the flow for the route
time they cost); and the balance of top scan chain 3. Three rebuilds of the top's clock tree with the
trunk split at the mux (runs top-15 to top-17, `runs/top-15-split-trunk.rst`) brought the slices'
arrivals within 15 ps of each other and setup to -75 ps, but missed hold at thousands of endpoints and
were taken back.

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
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout and
Python 3. `build/` is a link to a folder under `/var/cache`, made by hand and not committed.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the
macro-enable monitor, the layout flow of both levels through detailed routing, `signoff run --early` on
each placed layout, the project's own checks (database, stage slack and router violations, floorplan and
scan, SLVT share, clock gating, and the bad cases in `tests/run_cases.sh`), and the equivalence of the
last netlist of each level with the RTL. A miss fails it unless `signoff/pending` lists it. From a clean
clone it passed at commit a95e6f5 in 54 minutes, on this machine while a whole sign-off run and the power
script ran beside it (about three times the cores' load); the slice's denser grid lengthened its detailed
route from about 3 to 12 minutes, and a run on an idle machine was not measured. Before the grid, CI took
16 to 19 minutes (commits f888c92 and 7a3c0b7).

Other targets: `make final-nhr_slice views-nhr_slice` builds the slice to GDS with its hand-off views
(LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/nhr_slice/`; `make route-koeiachain_nhr`
builds the top through routing, `make eco-koeiachain_nhr` adds the repair on the routed database and
`make final-koeiachain_nhr` the fill, checks, extraction and the GDS merged with the slices' own.
`make signoff` builds every level to GDS and runs the whole sign-off of the slice, then of the top, and
the project's power, IR, four-state and flat timing scripts. A stage reruns only when the content of its
inputs or settings changes.
