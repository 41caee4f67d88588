#!/usr/bin/env bash
# Whole sign-off of the routed block

cd "$(dirname "$0")/.."
release=${1:-1.3}
case $release in
  1.1)
    config=signoff/wrench_duc.toml
    results=build/flow/results/ihp-sg13g2/wrench_duc/base
    reports=build/flow/reports/ihp-sg13g2/wrench_duc/base
    floorplan=$results/3_place.odb
    design=design.json
    spares=()
    scan_work=build/scan
    fourstate_work=build/fourstate
    ;;
  1.2)
    config=signoff/wrench_duc_r12.toml
    results=build/flow/results/ihp-sg13g2/wrench_duc/r12
    reports=build/flow/reports/ihp-sg13g2/wrench_duc/r12
    floorplan=$results/6_final.odb
    design=build/eco/src/design.json
    spares=(--spares "$results/spare_cells.txt")
    scan_work=build/scan_r12
    fourstate_work=build/fourstate_r12
    ;;
  1.3)
    config=signoff/wrench_duc_r13.toml
    results=build/flow/results/ihp-sg13g2/wrench_duc/r13
    reports=build/flow/reports/ihp-sg13g2/wrench_duc/r13
    floorplan=$results/6_final.odb
    design=build/eco13/src/design.json
    spares=(--spares "$results/spare_cells.txt")
    scan_work=build/scan_r13
    fourstate_work=build/fourstate_r13
    ;;
  *)
    echo "signoff_all: unknown release $release"
    exit 2
    ;;
esac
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
echo "signoff_all: release $release, $config"
check signoff signoff run "$config" -j 8 ${SIGNOFF_ARGS:-}

# Run the project's own scripts on the layout
# An ECO release's configuration must name every cell that its ECO swept
if [ "$release" != 1.1 ]; then
  check frozen_except python3 scripts/frozen_except.py "$results/swept_cells.txt" "$config" --check
fi
check cell_count python3 scripts/cell_count.py "$reports/synth_stat.txt" "${spares[@]}"
check floorplan env CHECK_ODB=$floorplan openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
check derates env REPORT_ODB=$results/6_final.odb openroad -exit -no_splash -threads 4 scripts/derate_report.tcl
check clock_transitions env REPORT_ODB=$results/6_final.odb REPORT_SPEF=$results/6_final.spef \
  openroad -exit -no_splash -threads 4 scripts/clock_transitions.tcl
check trunk_report env REPORT_ODB=$results/6_final.odb openroad -exit -no_splash -threads 4 scripts/trunk_report.tcl
check fourstate python3 scripts/fourstate.py --design "$design" --work "$fourstate_work"
check scan_shift python3 scripts/scan_shift.py --odb $results/6_final.odb --chains $results/scan_chains.txt \
  --work "$scan_work"

# Release 1.3 mended the lane buffers' write port and measures the release window
if [ "$release" = 1.3 ]; then
  check buffer_write env REPORT_ODB=$results/6_final.odb openroad -exit -no_splash -threads 4 \
    scripts/buffer_write_check.tcl
  check release_window env REPORT_ODB=$results/6_final.odb REPORT_SIGNOFF=build/signoff/wrench_duc-r13 \
    scripts/release_window.sh
fi

# Report
if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failures[*]}"
fi
echo "signoff_all: release $release, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
