#!/usr/bin/env bash
# Release rule window at every sign-off corner

set -uo pipefail
cd "$(dirname "$0")/.."
odb=${REPORT_ODB:-build/flow/results/ihp-sg13g2/wrench_duc/r13/6_final.odb}
signoff=${REPORT_SIGNOFF:-}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
failures=()

# Time one corner per session
# The sign-off run's extraction of each corner is read when REPORT_SIGNOFF
# names it, and the flow's own 6_final.spef otherwise.
for corner in $corners; do
  if [ -n "$signoff" ]; then
    spef=$signoff/parasitics/$corner.spef
  else
    spef=$(dirname "$odb")/6_final.spef
  fi
  REPORT_ODB=$odb REPORT_CORNER=$corner REPORT_SPEF=$spef \
    nice -n 10 openroad -exit -no_splash -threads 4 scripts/release_window.tcl 2>&1 | grep -E "^(release_window|  )"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    echo "release_window: FAIL at $corner, exit status $status"
    failures+=("$corner")
  fi
done

# Report
if [ ${#failures[@]} -gt 0 ]; then
  echo "release_window: FAIL at ${failures[*]}"
  exit 1
fi
echo "release_window: PASS at every sign-off corner"
