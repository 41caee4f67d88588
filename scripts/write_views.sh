#!/usr/bin/env bash
# Hand-off views of the routed block

set -euo pipefail
cd "$(dirname "$0")/.."
results=${VIEW_RESULTS:-build/flow/results/ihp-sg13g2/wrench_duc/r13}
signoff=${VIEW_SIGNOFF:-build/signoff/wrench_duc-r13}
parasitics=$signoff/parasitics
views=build/views
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
declare -A spef_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

# Stop with a reason
fail() {
  echo "write_views: FAIL, $1"
  exit 1
}

# Check the inputs
# The views take the sign-off extraction, so the sign-off run comes first.
for file in $results/6_final.odb $results/6_final.gds $signoff/report.json; do
  test -f "$file" || fail "$file is missing, run the flow to GDS and the sign-off command first"
done
for corner in slow typ fast; do
  test -f "$parasitics/${spef_corner[$corner]}.spef" || fail "$parasitics/${spef_corner[$corner]}.spef is missing, run the sign-off command first"
done

# Match the layout to the sign-off run
# The sign-off command records a hash of each input, so a database or GDS
# that changed after the sign-off run would not match its parasitics.
for file in $results/6_final.odb $results/6_final.gds; do
  recorded=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' $signoff/report.json "$file")
  actual=$(sha256sum "$file" | cut -d' ' -f1)
  test "$recorded" = "$actual" || fail "$file is not the file that the sign-off run in $signoff read"
done
echo "write_views: $results/6_final.odb and 6_final.gds are those of the sign-off run in $signoff"
rm -rf $views
mkdir -p $views

# Write each corner and mode in a session of its own
# SCAN_PORTS_FREE is cleared, so that the functional constraints hold the scan
# pins low as sign-off does.
for corner in slow typ fast; do
  for mode in func shift; do
    if [ "$mode" = shift ] && [ "$corner" != slow ]; then
      continue
    fi
    echo "write_views: session for the $corner corner in mode $mode"
    env -u SCAN_PORTS_FREE VIEW_CORNER=$corner VIEW_MODE=$mode VIEWS_DIR=$views VIEW_ODB=$results/6_final.odb \
      VIEW_SPEF=$parasitics/${spef_corner[$corner]}.spef \
      nice -n 10 openroad -exit -no_splash -threads 4 scripts/write_views.tcl 2>&1 \
      | tee $views/write_${corner}_${mode}.log | grep "^write_views"
  done
  cp $parasitics/${spef_corner[$corner]}.spef $views/wrench_duc_$corner.spef
done

# Copy the layout
cp $results/6_final.gds $views/wrench_duc.gds

# Check the abstract
# The chip feeds the block from TopMetal2 onto its TopMetal1 supply pins, so
# both supply pins must be on TopMetal1 and nothing may be on TopMetal2.
lef=$views/wrench_duc.lef
for net in VDD VSS; do
  shapes=$(awk -v pin="PIN $net" '$0 ~ "^ *"pin"$" {inside = 1} inside && /LAYER/ {layer = $2} inside && /RECT/ && layer == "TopMetal1" {count++} inside && $0 ~ "^ *END "substr(pin, 5)"$" {inside = 0} END {print count + 0}' $lef)
  test "$shapes" -gt 0 || fail "$lef has no TopMetal1 shape on the $net pin"
  echo "write_views: $lef has $shapes TopMetal1 shapes on the $net pin"
done
if grep -q "TopMetal2\|TopVia2" $lef; then
  fail "$lef holds shapes on TopMetal2 or TopVia2, which the chip keeps"
fi
grep -q "^  OBS" $lef || fail "$lef has no obstructions"
echo "write_views: $lef has $(grep -c '^  PIN ' $lef) pins, obstructions up to $(awk '/^  OBS/ {inside = 1} inside && /LAYER/ {layer = $2} END {print layer}' $lef), none on TopMetal2"

# Check the constraints
# The written SDC must stand alone, so it may source nothing.
for mode in func shift; do
  sdc=$views/wrench_duc_$mode.sdc
  if grep -q "^ *source\|at_mean_arrival\|/opt/signoff" $sdc; then
    fail "$sdc still refers to the sign-off command's scripts"
  fi
  grep -q "^set_timing_derate" $sdc || fail "$sdc carries no derates"
done

echo "write_views: views in $views"
ls -l $views
