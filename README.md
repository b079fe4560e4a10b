# Koeiachain-NHR

Koeiachain-NHR is the next-hop and encapsulation chain resolver of an 8 Tb/s segment-routing edge
router. Sixteen ingress ports of 96-bit descriptors feed a top level that queues them, grants up to
eight per cycle to eight identical slices and broadcasts table writes to all of them in one slot every
128 cycles. Each slice (`nhr_slice`, a hardened partition placed eight times) holds a replica of five
tables in 13 SRAM macros, resolves one lookup per cycle in a fixed 9-cycle pipeline and returns a
616-bit result with a stack of up to 16 words. The top (`koeiachain_nhr`) is laid out in ASAP7 for
1.5 GHz at the SS corner. The specification, interface and integration notes are in `doc/`.

![Top level, placed](doc/images/koeiachain_nhr.png)

**Status: not signed off.** Both levels are synthesized, placed, routed and merged to GDS at full size
(8 slices of 13 macros). The slice's whole sign-off run passes every check but its static IR drop at
full load (0.84% against 0.6%, run slice-signoff-05). The top routes with no router violation and its
whole run (top-signoff-03) passes 23 checks, LVS, the RTL and netlist equivalence, gate simulation, power
and mutants among them, but misses setup on the grant loop and hold at the fast corner, its port
registers spread beyond the skew limit at TT and FF, its static IR drop is over its share, and its DRC
finds M4 spacing markers at the slices' edges. Every
miss stands in `signoff/pending` with its figure and cause. The RTL is frozen at commit fcca7f3
(specification, RTL freeze).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lookups per 128 cycles, lowest slice | at least 127 | 127 | sign-off bench, test=workload (commit a22846a) |
| latency, ingress to result | at most 22 cycles | 16 | sign-off bench, test=workload (commit a22846a) |
| placed setup WNS at SS, slice | no worse than -33 ps | +19.7 ps | runs/slice-16 (bd37a5d) |
| placed setup WNS at SS, top | no worse than -33 ps | -0.1 ps | runs/top-14 (139d3df) |
| routed setup / hold at SS and FF, slice | no negative slack | +7.8 ps / +9.4 ps (sign-off) | runs/slice-signoff-03 (bd37a5d) |
| routed setup / hold, top | no negative slack | -99.6 ps at SS / -13.6 ps at SS, -51.8 ps at FF (sign-off) | runs/top-signoff-03 (139d3df) |
| router violations, DRC and LVS, slice | none | 0 markers; drc and lvs pass | runs/slice-signoff-05 |
| router violations, DRC and LVS, top | none | 0 router violations; lvs passes; 6 M4.S.2 markers in the DRC windows drawn, at the slices' edges | runs/top-signoff-03 (139d3df) |
| whole sign-off, slice | SIGNOFF PASS | FAIL: 26 checks pass, ir fails (0.84% against 0.6%) | runs/slice-signoff-05 (262ffbd) |
| whole sign-off, top | SIGNOFF PASS | FAIL: 23 checks pass; ir, clocks and levels fail; drc, slack and electrical open under pending rows | runs/top-signoff-03 (139d3df) |
| SLVT share | at most 25% of cells | slice 5.8%, top 0.9% | scripts/check_vt.py on the routed slice and placed top (commit f888c92) |
| partition utilization at RTL freeze | 66% | 28.7% (missed, see doc/design_review.rst row L2) | scripts/check_floorplan.py, run slice-16 |
| flops behind clock gates | at least 95% | slice 99.94%, top 98.16% | scripts/check_gating.py on the synthesized netlists (commit f888c92) |
| SRAM enabled only in a cycle that reads or writes it | always | model count met in 5 bench runs (RTL) | `make ce-check` |
| idle standard-cell power | at most 15% of full load | 1.9% (top 7.3%, slices 0.5%) | scripts/power_workloads.py with the bench of a22846a, on the top routed at 03:54 with estimated wires and the slice of 04:01 |
| 25% load standard-cell power | at most 40% of full load | 29.2% (top 32.1%, slices 28.4%) | as above |
| static IR drop at 1.25 x full load | top 2.25%, slice 0.75% | top 9.7% (VSS), slice 1.32% (VSS); estimate with SRAMs by the specification's figures | scripts/ir_map.py on the power run above |
| static IR drop at full load (sign-off's split) | top 1.8%, slice 0.6% | top 4.7% (VDD), slice 0.84% (VSS) | runs/top-signoff-03, runs/slice-signoff-05 |
| no control output unknown after reset (four-state) | none | none, on synthesized and layout netlists of both levels | scripts/four_state_sim.py (commit 926f6c8) |
| flat timing across the hierarchy | no negative slack | -118.5 ps setup at SS, -22.4 ps hold at FF | scripts/flat_timing.py with the final top's extraction (139d3df) |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of both levels (frozen),
the self-checking testbench (all runs pass in the sign-off bench and in the four-state simulator,
mutants 30 of 30 and 18 of 20 at the top), equivalence of both levels' last netlists with the RTL, both
levels placed within the placed-timing target, and the slice routed and merged to GDS with its hand-off
views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), meeting every sign-off check but IR.

Open, each listed in `signoff/pending`: the top's routed setup on the grant loop and its hold at the fast
corner, the skew of its port registers at TT and FF, its slew misses on a few long wires, the M4 spacing
markers where the top's wires meet the slices' edges, the static IR drop at both levels (and so the top's
check of the slice's run); the 66% partition utilization (the macros' pins need more free area than 66%
leaves); keep-outs around the slice's SRAM macros as halos or blockages; and the balance of top scan chain
3. Not built: an abstract and timing views of the top itself. The power figures come from layouts of the
morning of 2026-12-24, not from the final ones.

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
clone it took 19 minutes on this machine (commit f888c92).

Other targets: `make final-nhr_slice views-nhr_slice` builds the slice to GDS with its hand-off views
(LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/nhr_slice/`; `make route-koeiachain_nhr`
builds the top through routing, `make eco-koeiachain_nhr` adds the repair on the routed database and
`make final-koeiachain_nhr` the fill, checks, extraction and the GDS merged with the slices' own.
`make signoff` builds every level to GDS and runs the whole sign-off of the slice, then of the top, and
the project's power, IR, four-state and flat timing scripts. A stage reruns only when the content of its
inputs or settings changes.
