#!/usr/bin/env bash
# Whole sign-off of the routed block

cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/wrench_duc/base
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "signoff_all: $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run the sign-off command
# SIGNOFF_ARGS adds options, such as --record to write runs/signoff.csv again
# from this run after a change that moves the main figures.
check signoff signoff run signoff/wrench_duc.toml -j 8 ${SIGNOFF_ARGS:-}

# Run the project's own scripts on the layout
check cell_count python3 scripts/cell_count.py build/flow/reports/ihp-sg13g2/wrench_duc/base/synth_stat.txt
check floorplan env CHECK_ODB=$results/3_place.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
check derates env REPORT_ODB=$results/6_final.odb openroad -exit -no_splash -threads 4 scripts/derate_report.tcl
check clock_transitions env REPORT_ODB=$results/6_final.odb REPORT_SPEF=$results/6_final.spef \
  openroad -exit -no_splash -threads 4 scripts/clock_transitions.tcl
check trunk_report env REPORT_ODB=$results/6_final.odb openroad -exit -no_splash -threads 4 scripts/trunk_report.tcl
check fourstate python3 scripts/fourstate.py
check scan_shift python3 scripts/scan_shift.py --odb $results/6_final.odb

# Report
if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failures[*]}"
fi
echo "signoff_all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
