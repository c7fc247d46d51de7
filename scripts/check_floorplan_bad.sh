#!/bin/sh
# The floorplan check must fail on a layout with one planted fault for each target, and name each.
set -u
folder=$RESULTS/bad_floorplan
mkdir -p "$folder"
scripts/plant_bad_floorplan.py "$RESULTS/place.def" "$folder/place.def" \
  "$RESULTS/floorplan_figures.txt" "$folder/floorplan_figures.txt" "$folder/halo.def" || exit 1
CHECK_DEF=$folder/halo.def openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl \
  > "$folder/halo.log" 2>&1 &
halo=$!
CHECK_DEF=$folder/place.def CHECK_FIGURES=$folder/floorplan_figures.txt \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl > "$folder/check.log" 2>&1
status=$?
wait $halo
halo_status=$?
grep -E "^(PASS|FAIL) " "$folder/check.log"
grep -E "^FAIL " "$folder/halo.log"
if [ $halo_status -eq 0 ] || ! grep -q "^FAIL  routing_halo_M3 " "$folder/halo.log"; then
  echo "check_floorplan_bad: the missing M3 blockage of the halo was not reported"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "check_floorplan_bad: the check passed a bad layout"
  exit 1
fi
missed=0
for name in utilization macro_orientation keep_outs pin_sides supply_pins routing_layers reserved_tracks \
    sensor_centroid scan_chains; do
  if ! grep -q "^FAIL  $name " "$folder/check.log"; then
    echo "check_floorplan_bad: the planted fault of $name was not reported"
    missed=1
  fi
done
[ $missed -eq 0 ] || exit 1
echo "check_floorplan_bad: the check failed on every planted fault, as it must"
