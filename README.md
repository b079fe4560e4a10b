# Koeiachain-NHR

Koeiachain-NHR is the next-hop and encapsulation chain resolver of an 8 Tb/s segment-routing edge
router. Sixteen ingress ports of 96-bit descriptors feed a top level that queues them, grants up to
eight per cycle to eight identical slices and broadcasts table writes to all of them in one slot every
128 cycles. Each slice (`nhr_slice`, a hardened partition placed eight times) holds a replica of five
tables in 13 SRAM macros, resolves one lookup per cycle in a fixed 9-cycle pipeline and returns a
616-bit result with a stack of up to 16 words. The top (`koeiachain_nhr`) is laid out in ASAP7 for
1.5 GHz at the SS corner. The specification, interface and integration notes are in `doc/`.

![Top level, placed (commit 1099647)](doc/images/koeiachain_nhr.png)

**Status: the slice is signed off; the top is not.** Both levels are synthesized, placed, routed and
merged to GDS at full size (8 slices of 13 macros). The slice's whole sign-off run (slice-signoff-07,
commit 2c8cdf8) gives SIGNOFF PASS, and so does its release run (`signoff run --release`, same layout):
setup +13.9 ps at SS, hold +10.0 ps at FF, IR drop 0.42%. The top's whole run (top-signoff-06, commit
1099647) passes 23 checks, LVS, equivalence, gate simulation, power, mutants and the check of the signed-off
partition among them, but misses setup (-221 ps at SS), hold (-5 ps at SS, -15 ps at FF), its IR drop
share (1.98% VDD, 1.85% VSS against 1.8%), the skew of its port registers, the slew limit at 81 pins
(70 of them scan-enable pins) and its die-area goal, and its DRC finds M4 spacing markers at the slices'
edges. Every miss stands in `signoff/pending` with its figure and cause. Release 1.0 is not made: the
top is not signed off. The RTL is frozen at commit fcca7f3 (specification, RTL freeze).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lookups per 128 cycles, lowest slice | at least 127 | 127 | sign-off bench, test=workload (slice-signoff-07) |
| latency, ingress to result | at most 22 cycles | 16 | sign-off bench, test=workload (slice-signoff-07) |
| placed setup WNS at SS, slice | no worse than -33 ps | +19.7 ps | runs/slice-16 (bd37a5d) |
| placed setup WNS at SS, top | no worse than -33 ps | -0.1 ps | runs/top-14 (139d3df) |
| routed setup / hold at SS and FF, slice | no negative slack | +13.9 ps / +10.0 ps (sign-off) | runs/slice-signoff-07 (2c8cdf8) |
| routed setup / hold, top | no negative slack | -221.5 ps at SS / -5.2 ps at SS, -14.7 ps at FF (sign-off) | runs/top-signoff-06 (1099647) |
| router violations, DRC and LVS, slice | none | 0 markers; drc and lvs pass | runs/slice-signoff-07 (2c8cdf8) |
| router violations, DRC and LVS, top | none | 0 router violations; lvs passes; 2 M4.S.2 markers in the 490 DRC windows drawn, at a slice's east edge | runs/top-signoff-06 (1099647) |
| whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks), and PASS with `--release` | runs/slice-signoff-07 (2c8cdf8) |
| whole sign-off, top | SIGNOFF PASS | FAIL: 23 checks pass, levels among them; record fails; ir, drc, slack, clocks, electrical and goals open under pending rows | runs/top-signoff-06 (1099647) |
| partition utilization at RTL freeze | 66% | 28.7% (missed after three attempts, see doc/design_review.rst row L2) | runs slice-03, slice-10, slice-17 |
| top die area (goal) | at most 208,700 um2 | 243,982 um2 (outlines below 153.1 x 169.6 um did not route in detail) | runs/slice-18 |
| SLVT share | at most 25% of cells | slice 5.8%, top 0.9% | scripts/check_vt.py on the routed slice and placed top (commit f888c92) |
| flops behind clock gates | at least 95% | slice 99.94%, top 98.16% | scripts/check_gating.py on the synthesized netlists (commit f888c92) |
| SRAM enabled only in a cycle that reads or writes it | always | 0 violations and 0 missed enables in every cycle of 5 bench runs; at 25% load 26,242 enabled macro-cycles in 1,792 traffic cycles of 8 slices | `make ce-check` (tests/ce_monitor_tb.sv) |
| idle standard-cell power | at most 15% of full load | 2.8% (7.2 mW of 262.5 mW; 669.5 mW with the SRAMs by the specification's figures) | scripts/power_workloads.py --jobs 3 at TT on the final layouts of commit 1099647, both levels extracted (runs/top-signoff-06) |
| 25% load standard-cell power | at most 40% of full load | 29.6% (77.8 mW) | as above |
| static IR drop at full load (sign-off's split) | top 1.8%, slice 0.6% | top 1.98% (VDD), 1.85% (VSS); slice 0.42% (VDD) | runs/top-signoff-06, runs/slice-signoff-07 |
| static IR drop at 1.25 x full load, both levels summed | at most 3% per rail | VDD 2.99% (top 2.46% + slice 0.52%), VSS 2.80% (2.30% + 0.49%), scaled from sign-off's node voltages | scripts/ir_map.py --signoff-top/--signoff-slice on runs top-signoff-06 and slice-signoff-07; maps in doc/images/ir_*.png |
| no control output unknown after reset (four-state) | none | none, on the final layout netlists of both levels (top: 280 of 280 lookups returned; slice: 32 of 32) | scripts/four_state_sim.py LEVEL NETLIST on the layouts of commit 1099647 (runs/top-signoff-06) |
| scan shift of every chain | all chains flush | top: 40 chains through the slices' netlists, 1,535 shift cycles, 0 wrong bits; slice: 4 chains, 1,340 cycles, 0 wrong | scripts/check_scan_sim.py on the final layout netlists of commit 1099647 (runs/top-signoff-06) |
| reset rules (minimum length, first cycle, write slots, random start) | every item | all runs pass | sign-off bench test=reset and test=start, scripts/four_state_sim.py --rtl |
| flat timing across the hierarchy | no negative slack | -222.9 ps setup at SS (the flow's own extraction; sign-off -221.5 ps), -1.4 ps hold at SS, +0.3 ps at FF | scripts/flat_timing.py with the final top's extraction (1099647) |

## What is closed and what is open

Closed: the specification with its review table, the reference model, the RTL of both levels (frozen),
the self-checking testbench with the reset rules (all runs pass in the sign-off bench and in the
four-state simulator; mutants 30 of 30 and 18 of 20 control mutants at the top, 90% and 85% at the slice,
whose six survivors are listed in runs/slice-signoff-07 as misses of the bench), equivalence of both levels' netlists with the RTL, both levels placed within the
placed-timing target, the slice as a whole (SIGNOFF PASS, release run included), and the
hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
SDC of each mode).

Open, each listed in `signoff/pending`: the top's setup (-221 ps) and hold (-15 ps at FF); the skew of
its port registers; its slew misses, most on one branch of the scan-enable tree; the M4 spacing markers
where the top's wires meet the slices' edges; the top's IR drop share on both rails; the 66% partition
utilization and with it the top's die goal; keep-outs around the slice's SRAM macros (built, but left out
of the flow for the route time they cost); and the balance of top scan chain 3. The top's timing is not
converging for a cause that runs/top-signoff-05 sets out: sign-off counts the port budgets from the
register nearest the mean clock arrival of every register, four fifths of them inside the slices, while
the flow, which times the slices by their views, picks its reference from the top's registers alone,
about 140 ps earlier at SS, so its repair aims at other budgets. Three rebuilds of the top's clock tree
with the trunk split at the mux (runs top-15 to top-17, `runs/top-15-split-trunk.rst`) brought the slices'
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
clone, CI passed at commit 5234bf3 in 25 minutes (1,486 s), and at commit
4656c6f, which adds the slice's ECO stage, in 24 minutes on this machine with one routed repair of the
top running beside it (34 minutes at dded9c4 beside a whole top sign-off run). Before the grids of runs slice-19 and top-18, CI took 16 to
19 minutes (commits f888c92 and 7a3c0b7).

Other targets: `make final-nhr_slice views-nhr_slice` builds the slice to GDS, through its routed repair (`make eco-nhr_slice`), with its hand-off views
(LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/nhr_slice/`; `make route-koeiachain_nhr`
builds the top through routing, `make eco-koeiachain_nhr` adds the repair on the routed database and
`make final-koeiachain_nhr` the fill, checks, extraction and the GDS merged with the slices' own.
`make signoff` builds every level to GDS and runs the whole sign-off of the slice, then of the top, and
the project's power, IR, four-state and flat timing scripts. A stage reruns only when the content of its
inputs or settings changes.
