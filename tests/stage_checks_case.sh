#!/bin/bash
# the layout stages' own checks (flow/checks.tcl) on bad inputs, reported as a check: FAIL NAME when a
# procedure stopped the stage as it should, PASS NAME when it let the fault through
cd "$(dirname "$0")/.."
cases=tests/cases
failed=0

script=$(mktemp)
trap 'rm -f $script' EXIT

case_run() {
  local name=$1 body=$2 output
  printf 'source flow/checks.tcl\n%s\n' "$body" > $script
  if output=$(tclsh $script 2>&1); then
    echo "PASS $name not_stopped stopped"
  else
    echo "FAIL $name stopped:$(head -1 <<< "$output" | tr ' ' '_') stopped"
    failed=$((failed + 1))
  fi
}

case_run wiring_faults 'require_none 3 "wiring faults"'
case_run no_count 'require_none "" "wiring faults"'
case_run router_violations "require_none [router_violation_count $cases/top_route_bad_drc.rpt] {router violations}"
case_run router_report_missing "require_none [router_violation_count $cases/absent_drc.rpt] {router violations}"
# a clean count passes
printf 'source flow/checks.tcl\nrequire_none 0 "wiring faults"\n' > $script
if tclsh $script > /dev/null 2>&1; then
  echo "PASS clean_count 0 0"
else
  echo "FAIL clean_count stopped 0"
  failed=$((failed + 1))
fi
exit $((failed > 0))
