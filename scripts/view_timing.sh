#!/usr/bin/env bash
# Time the hand-off views with the platform's or the kit's cell Liberty
#
# Usage: scripts/view_timing.sh platform|kit
# Runs one OpenSTA session for each corner and mode that the views hold, and
# fails when any session ends with a setup or hold miss, or does not end.

set -uo pipefail
cd "$(dirname "$0")/.."
source=${1:?usage: scripts/view_timing.sh platform|kit}
views=build/views
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for file in wrench_duc.v wrench_duc_slow.spef wrench_duc_typ.spef wrench_duc_fast.spef wrench_duc_func.sdc wrench_duc_shift.sdc; do
  test -f $views/$file || { echo "view_timing: FAIL, $views/$file is missing, run make views first"; exit 1; }
done
failed=0
for session in "slow func" "slow shift" "typ func" "fast func" "fast shift"; do
  set -- $session
  log=$views/timing_${source}_$1_$2.log
  VIEWS_DIR=$views VIEW_CORNER=$1 VIEW_MODE=$2 VIEW_LIBERTY=$source \
    timeout 1800 sta -exit -no_splash scripts/view_timing.tcl > $log 2>&1
  status=$?
  if ! grep "^view_timing" $log; then
    echo "view_timing: FAIL, no result in $log (exit status $status)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ]; then
    failed=$((failed + 1))
  fi
done
if [ $failed -gt 0 ]; then
  echo "view_timing: FAIL, $failed of 5 sessions with $source Liberty missed or did not end"
  exit 1
fi
echo "view_timing: PASS, 5 sessions with $source Liberty, no setup or hold miss"
