#!/usr/bin/env bash
# Timing, port budget, IR and trunk reports of the routed block

set -uo pipefail
cd "$(dirname "$0")/.."
results=${REPORT_RESULTS:-build/flow/results/ihp-sg13g2/wrench_duc/r13}
signoff=${REPORT_SIGNOFF:-build/signoff/wrench_duc-r13}
reports=build/reports
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
failures=()
export REPORT_SIGNOFF=$signoff REPORTS_DIR=$reports

# Run one report and note a failure
report() {
  local name=$1
  shift
  echo "write_reports: $name"
  if ! "$@"; then
    echo "write_reports: FAIL, $name"
    failures+=("$name")
  fi
}

# Match the database to the sign-off run
# The sign-off command records a hash of each input, so the reports below
# describe one database only if the hashes agree.
match_signoff() {
  local file=$results/6_final.odb
  test -f "$file" || { echo "write_reports: $file is missing"; return 1; }
  test -f $signoff/report.json || { echo "write_reports: $signoff/report.json is missing"; return 1; }
  local recorded actual
  recorded=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    $signoff/report.json "$file") || return 1
  actual=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$recorded" != "$actual" ]; then
    echo "write_reports: $file is not the database that the sign-off run in $signoff read"
    return 1
  fi
  echo "write_reports: $file is the database of the sign-off run in $signoff"
}

# Time the port groups at one corner
ports_at() {
  local corner=$1
  REPORT_PART=ports REPORT_CORNER=$corner REPORT_ODB=$results/6_final.odb REPORT_SPEF=$signoff/parasitics/$corner.spef \
    nice -n 10 openroad -exit -no_splash -threads 4 scripts/write_reports.tcl 2>&1 \
    | tee $reports/ports/$corner.log | grep "^write_reports"
}

# Run the trunk report and keep its verdict
# The trunk report exits 1 on a failing verdict too, so it counts as made
# when it ends in a verdict after the table of each clock.
trunk() {
  REPORT_ODB=$results/6_final.odb nice -n 10 openroad -exit -no_splash -threads 4 scripts/trunk_report.tcl \
    > $reports/trunk.rpt 2>&1
  local status=$?
  local tables verdict
  tables=$(grep -c "trunk, length by layer and width" $reports/trunk.rpt)
  verdict=$(grep -E "^trunk_report: (PASS|FAIL), " $reports/trunk.rpt | tail -1)
  echo "write_reports: trunk report exit status $status, $tables clock tables, verdict: ${verdict:-none}"
  [ "$status" -le 1 ] && [ "$tables" -eq 3 ] && [ -n "$verdict" ]
}

rm -rf $reports/ports $reports/timing.rpt $reports/port_budgets.rpt $reports/ir_drop.rpt $reports/trunk.rpt
mkdir -p $reports/ports
report "sign-off match" match_signoff
report "worst paths" env REPORT_PART=timing tclsh scripts/write_reports.tcl
for corner in $corners; do
  report "port budgets at $corner" ports_at $corner
done
report "port budget table" env REPORT_PART=budgets tclsh scripts/write_reports.tcl
report "IR drop" env REPORT_PART=ir tclsh scripts/write_reports.tcl
report "trunk routing" trunk

# Report
echo "write_reports: reports in $reports"
ls -l $reports/timing.rpt $reports/port_budgets.rpt $reports/ir_drop.rpt $reports/trunk.rpt 2>&1
if [ ${#failures[@]} -gt 0 ]; then
  echo "write_reports: FAIL, ${#failures[@]} steps failed: ${failures[*]}"
  exit 1
fi
echo "write_reports: all reports made"
