#!/bin/bash
# the root gate monitor on a slice whose root gate stays enabled, and on one whose root gate has its test
# enable tied high. each must fail on the monitor's own count, since the first also trips an assertion in the rtl
cd "$(dirname "$0")/.."
status=0
for name in gate_open_root gate_test_enable; do
  work=build/cases/$name
  rm -rf $work
  mkdir -p $work/rtl/slice
  sed -f tests/cases/$name.sed rtl/slice/nhr_slice_root_gate.sv > $work/rtl/slice/nhr_slice_root_gate.sv
  if cmp -s rtl/slice/nhr_slice_root_gate.sv $work/rtl/slice/nhr_slice_root_gate.sv; then
    echo "FAIL read the planted change $name did not apply"
    exit 1
  fi
  sed "s|^rtl/slice/nhr_slice_root_gate.sv|$work/rtl/slice/nhr_slice_root_gate.sv|" tb/files.f > $work/files.f
  make --no-print-directory gate-check GATE_RUNS=idle GATE_FILES=$work/files.f BUILD=$work 2>&1
  case $name in
    gate_open_root) pattern='^GATE FAIL: [1-9][0-9]* idle cycles with the root gate enabled' ;;
    gate_test_enable) pattern='^GATE FAIL: [0-9]* idle cycles with the root gate enabled, [1-9][0-9]* with test enable high' ;;
  esac
  if grep -q "$pattern" $work/gate/idle.log; then
    echo "FAIL $name the monitor counted the planted fault"
    status=1
  fi
done
exit $status
