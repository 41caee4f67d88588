#!/usr/bin/env bash
# Hand-off views of the routed block

set -euo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/wrench_duc/base
parasitics=build/signoff/wrench_duc/parasitics
views=build/views
declare -A spef_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

# Check the inputs
# The views take the sign-off extraction, so the sign-off run comes first.
for file in $results/6_final.odb $results/6_final.gds; do
  test -f "$file" || { echo "write_views: $file is missing, run make gds"; exit 1; }
done
for corner in slow typ fast; do
  test -f "$parasitics/${spef_corner[$corner]}.spef" || {
    echo "write_views: $parasitics/${spef_corner[$corner]}.spef is missing, run the sign-off command first"
    exit 1
  }
done
mkdir -p $views

# Write each corner and mode in a session of its own
for corner in slow typ fast; do
  for mode in func shift; do
    if [ "$mode" = shift ] && [ "$corner" != slow ]; then
      continue
    fi
    VIEW_CORNER=$corner VIEW_MODE=$mode VIEWS_DIR=$views VIEW_SPEF=$parasitics/${spef_corner[$corner]}.spef \
      openroad -exit -no_splash -threads 4 scripts/write_views.tcl 2>&1 | tee $views/write_${corner}_${mode}.log | grep "^write_views"
  done
  cp $parasitics/${spef_corner[$corner]}.spef $views/wrench_duc_$corner.spef
done

# Copy the layout
cp $results/6_final.gds $views/wrench_duc.gds
echo "write_views: views in $views"
ls $views
