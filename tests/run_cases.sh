#!/bin/bash
# every check must exit non-zero on its bad case and name the planted faults in its FAIL lines
cd "$(dirname "$0")/.."
cases=tests/cases
wrong=0

expect_failure() {
  local items=$1
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  local missing=""
  for item in $items; do
    grep -q "^FAIL $item " <<< "$output" || missing="$missing $item"
  done
  if [ "$status" -ne 0 ] && [ -z "$missing" ]; then
    echo "failed as expected: $* ($items)"
  else
    echo "WRONG: $* exited $status, FAIL lines missing:${missing:- none}"
    wrong=$((wrong + 1))
  fi
}

# floorplan and scan
expect_failure "utilization macro.u_list_pair0_low macro.u_nhg_bank1 pins_outputs_east keepout_cells.u_tunnel scan_flops chain.1 flops_on_one_chain routing_layer_wires" \
  scripts/check_floorplan.py nhr_slice $cases/slice_bad.def $cases/slice_bad_settings.mk
expect_failure "aspect orientation.u_slice5 channel.u_slice0-u_slice4 pins_ingress_west_middle scan_ports.u_slice7 routing_layer_setting" \
  scripts/check_floorplan.py --lef $cases/nhr_slice_abstract.lef koeiachain_nhr $cases/top_bad.def $cases/top_bad_settings.mk
expect_failure "read" scripts/check_floorplan.py nhr_slice $cases/slice_cut.def $cases/slice_bad_settings.mk
expect_failure "routing_layers" scripts/check_floorplan.py --lef $cases/nhr_slice_abstract.lef koeiachain_nhr $cases/top_bad.def

# edge bands of the slice abstract: a pin's own wire and another net's wire beyond the pin in the west band,
# and an output's wire and patch in the east band, none of them in the abstract
expect_failure "band.west.M4 band.east.M2" \
  scripts/check_edge_bands.py $cases/slice_band_bad.lef $cases/slice_band_bad.def

# threshold voltage
expect_failure "slvt_share" scripts/check_vt.py $cases/vt_bad.v
expect_failure "read" scripts/check_vt.py $cases/absent.v

# clock gating
expect_failure "gated_share" scripts/check_gating.py $cases/gating_bad.v
expect_failure "read" scripts/check_gating.py $cases/gating_rtl.v

# scan shift simulation
expect_failure "chain.1 chain.2" scripts/check_scan_sim.py --work build/cases/scan_sim nhr_slice $cases/scan_bad.v

# database and constraints, on the placed slice that the flow leaves
expect_failure "nhr_slice.sdc_unmatched nhr_slice.unconstrained_endpoints" \
  scripts/check_database.py nhr_slice build/nhr_slice/place.def $cases/slice_bad_constraints.sdc

# the top's route stage through the pending gate, as CI runs it: router violations, and a missing log, are not
# pending items and fail; a pending row whose key is a pattern lists nothing
gate="python3 scripts/pending_gate.py"
expect_failure "koeiachain_nhr.route.router_violations" \
  $gate stage -- python3 scripts/check_stage.py koeiachain_nhr route $cases/top_route_bad.log $cases/top_route_bad_drc.rpt
expect_failure "koeiachain_nhr.route.read" \
  $gate stage -- python3 scripts/check_stage.py koeiachain_nhr route $cases/absent.log $cases/top_route_bad_drc.rpt
expect_failure "koeiachain_nhr.route.router_violations" \
  $gate stage --pending $cases/pending_wildcard -- python3 scripts/check_stage.py koeiachain_nhr route $cases/top_route_bad.log $cases/top_route_bad_drc.rpt
# a check that names a pending item and then stops on an uncaught error fails the gate
expect_failure "ir.top.VDD" $gate ir_map -- python3 $cases/check_crash.py

# the routed top that CI reaches, with the wiring of one net taken out, through the gate
mkdir -p build/cases
python3 tests/unroute_net.py build/koeiachain_nhr/9_route.def build/cases/top_unrouted.def
expect_failure "koeiachain_nhr.unrouted_nets" \
  $gate database -- python3 scripts/check_database.py koeiachain_nhr build/cases/top_unrouted.def \
  constraints/koeiachain_nhr.func.sdc --routed --built \
  --lef build/nhr_slice/views/nhr_slice.lef --lib build/nhr_slice/views/nhr_slice_SS.lib

# the layout stages' own checks stop a stage on wiring faults, router violations and a missing report
expect_failure "wiring_faults no_count router_violations router_report_missing" bash tests/stage_checks_case.sh

# the functional mode's false setup paths from the scan inputs, proven on the placed top that the flow leaves:
# constraints that hold scan_en at 1 leave every SI pin selected
expect_failure "deselect" scripts/check_scan_deselect.py build/koeiachain_nhr/6_placed.def $cases/top_scan_enabled.sdc \
  --lef build/nhr_slice/views/nhr_slice.lef --lib build/nhr_slice/views/nhr_slice_SS.lib
expect_failure "read" scripts/check_scan_deselect.py $cases/absent.def $cases/top_scan_enabled.sdc

# power, IR drop and flat timing, judged again from figures files, and the four-state simulation
expect_failure "load25_rate idle_share.chip load25_share.chip activity.idle.u_slice0" \
  scripts/power_workloads.py --judge $cases/power_bad_figures.json
expect_failure "ir.top.VDD ir.slice.VSS" scripts/ir_map.py --judge $cases/ir_bad_figures.json
expect_failure "read" scripts/ir_map.py --power $cases/absent.json --work build/cases/ir
expect_failure "slack.func.ff.hold parasitics.shift" scripts/flat_timing.py --judge $cases/flat_bad_figures.json
# figures that lack a corner (these hold SS and FF only) fail at that corner
expect_failure "slack.func.tt.setup slack.shift.tt.hold" scripts/flat_timing.py --judge $cases/flat_bad_figures.json
expect_failure "unknown.nhr_slice.res_valid results.nhr_slice" \
  scripts/four_state_sim.py --work build/cases/four_state nhr_slice $cases/fourstate_bad_slice.v

# macro enables against the model, on a slice whose tunnel enable ignores the lookup valid bit
expect_failure "ce.load25" bash tests/ce_bad_case.sh

# the root gate monitor, on a slice whose root gate stays enabled and on one whose test enable is tied high
expect_failure "gate_open_root gate_test_enable" bash tests/gate_bad_case.sh

# reset and start runs of the bench on the rtl with one planted fault. each named run must fail on bench errors,
# not on a simulation that could not start
rtl_case() {
  local name=$1 file=$2 items=$3
  local work=build/cases/rtl_$name
  rm -rf $work
  mkdir -p $work
  cp -r rtl $work/
  sed -f $cases/$name.sed $file > $work/$file
  if cmp -s $file $work/$file; then
    echo "WRONG: the planted change $name did not apply to $file"
    wrong=$((wrong + 1))
    return
  fi
  sed "s|^rtl/|$work/rtl/|" tb/files.f > $work/files.f
  local output status missing=""
  output=$(scripts/four_state_sim.py --rtl --files $work/files.f --work $work/sim 2>&1)
  status=$?
  for item in $items; do
    grep -q "^FAIL $item exit_[0-9]*,[1-9][0-9]*_bench_errors " <<< "$output" || missing="$missing $item"
  done
  if [ "$status" -ne 0 ] && [ -z "$missing" ]; then
    echo "failed as expected: rtl with $name ($items)"
  else
    echo "WRONG: rtl with $name exited $status, bench failures missing:${missing:- none}"
    wrong=$((wrong + 1))
  fi
}

# the write assembler leaves reset a cycle after port 0 is ready, so the first write is lost
rtl_case reset_first_write rtl/top/koeiachain_nhr.sv "rtl.start.four_state rtl.reset.four_state"
# the slices enter reset a cycle later, which only the shortest internal reset exposes
rtl_case reset_slice_late rtl/top/nhr_transport.sv "rtl.reset.four_state"
# slice 7 enters reset a cycle after the others, so a word near its slot is applied there alone
rtl_case reset_slice7_late rtl/top/koeiachain_nhr.sv "rtl.reset.four_state"
# buffer pointers without reset agree only from a start of zeros
rtl_case start_buffer_pointers rtl/top/nhr_write_buffer.sv "rtl.start.four_state rtl.start.random.koeiachain_nhr.1"
# a slice valid bit that holds through reset is seen only from a start of ones
rtl_case start_slice_valid rtl/slice/nhr_slice_nhg_level.sv "rtl.start.four_state rtl.start.random.nhr_slice.1"

if [ "$wrong" -ne 0 ]; then
  echo "run_cases: $wrong cases did not fail as expected"
  exit 1
fi
echo "run_cases: every case failed as expected"
