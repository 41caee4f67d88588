#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS
place_odb=build/flow/results/ihp-sg13g2/wrench_duc/base/3_place.odb

# Give each lane its own process group
# An interrupted run then stops every step that it started.
set -m
lanes=()
stop_lanes() {
  for lane in "${lanes[@]}"; do
    kill -TERM -- "-$lane" 2>/dev/null
  done
}
trap 'echo "ci: interrupted, stopping the steps"; stop_lanes; exit 130' INT TERM

# Run one step into its own log and record its exit code
# The result file is written only after the command returns, so a step whose
# lane crashes or is never waited for has none and counts as failed.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name started"
  "$@" < /dev/null > "$logs/$name.log" 2>&1
  local code=$?
  echo "$code $((SECONDS - start))" > "$logs/$name.result"
  if [ "$code" -eq 0 ]; then
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    echo "ci: step $name FAILED in $((SECONDS - start)) s, exit $code, log $logs/$name.log"
  fi
}

# Require the floorplan check's own summary, so that a crash cannot pass
check_floorplan() {
  env CHECK_ODB="$place_odb" \
    openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl | tee build/check_floorplan.log
  grep -q "^check_floorplan: [0-9]* passed, 0 failed" build/check_floorplan.log
}

# Compare release 1.3's cases with a fresh generation from its model
cases_r13() {
  rm -rf build/cases_r13
  (cd build/eco13/src && python3 model/gen_cases.py --output ../../cases_r13 > ../../cases_r13.log) &&
    diff -r build/cases_r13 build/eco13/src/tests/cases &&
    echo "cases-r13: release 1.3's tests/cases equals a fresh generation"
}

# Steps in report order
steps=(model cases function fourstate eco-source function-r12 fourstate-r12 eco13-source cases-r13 function-r13
  fourstate-r13 buffer-write flow flow-gate floorplan early scan-shift)

# Check the function beside the flow
# The flow takes 8 threads and this lane at most 6, so that CI stays within
# 14 of the machine's 15 cores.
(
  step model python3 model/test_model.py
  step cases make --no-print-directory check-cases
  step function signoff run signoff/wrench_duc.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function
  step fourstate python3 scripts/fourstate.py

  # Check release 1.2's sources, which eco/ patches from release 1.1's
  step eco-source make --no-print-directory eco-source
  step function-r12 signoff run signoff/wrench_duc_r12.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function-r12
  step fourstate-r12 python3 scripts/fourstate.py --design build/eco/src/design.json --work build/fourstate_r12

  # Check release 1.3's sources, and that its cases equal its model's
  step eco13-source make --no-print-directory eco13-source
  step cases-r13 cases_r13
  step function-r13 signoff run signoff/wrench_duc_r13.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci-function-r13
  step fourstate-r13 python3 scripts/fourstate.py --design build/eco13/src/design.json --work build/fourstate_r13
  step buffer-write make --no-print-directory buffer-write-check
) &
lanes+=("$!")

# Take the flow through placement
# The Makefile pins the flow's cores and seed, so that this placement equals
# the one that the sign-off build makes.
(
  step flow make --no-print-directory place
) &
lanes+=("$!")
wait "$!"

# Check the placed design in two lanes of 4 threads
# The function lane may still hold its 6, which again makes at most 14.
if [ -f "$logs/flow.result" ] && [ "$(cut -d' ' -f1 "$logs/flow.result")" = 0 ]; then
  (
    step flow-gate python3 scripts/check_flow.py "$place_odb" --log build/check_flow.log
    step floorplan check_floorplan
  ) &
  lanes+=("$!")
  (
    step early signoff run signoff/wrench_duc.toml --early "$place_odb" -j 4
    step scan-shift python3 scripts/scan_shift.py
  ) &
  lanes+=("$!")
else
  echo "ci: the flow failed, so the checks of the placed design cannot run"
fi

# Wait for every lane
for lane in "${lanes[@]}"; do
  wait "$lane"
done
trap - INT TERM

# Report each step, and print the log of each that failed
passed=0
failed=0
failures=()
echo "ci: summary"
for name in "${steps[@]}"; do
  result=$logs/$name.result
  if [ -f "$result" ] && [ "$(cut -d' ' -f1 "$result")" = 0 ]; then
    passed=$((passed + 1))
    printf "  %-12s passed  %5s s  %s\n" "$name" "$(cut -d' ' -f2 "$result")" "$(tail -n 1 "$logs/$name.log" | cut -c1-80)"
    continue
  fi
  failed=$((failed + 1))
  failures+=("$name")
  if [ -f "$result" ]; then
    printf "  %-12s FAILED  %5s s, exit %s\n" "$name" "$(cut -d' ' -f2 "$result")" "$(cut -d' ' -f1 "$result")"
  else
    printf "  %-12s FAILED  no result, the step did not run or did not finish\n" "$name"
  fi
done
for name in "${failures[@]}"; do
  if [ -f "$logs/$name.log" ]; then
    echo "ci: ---- last 100 lines of $logs/$name.log"
    tail -n 100 "$logs/$name.log"
  fi
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
