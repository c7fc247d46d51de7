#!/bin/sh
# The floorplan check of the routed layout must name a bank moved by 12 nm, and a clock tree buffer in a
# narrow gap, each in a copy of its own.
set -u
folder=$RESULTS/bad_floorplan_routed
mkdir -p "$folder"
scripts/plant_bad_floorplan_routed.py "$RESULTS/final.def" "$folder/moved.def" "$folder/intruder.def" || exit 1
CHECK_DEF=$folder/moved.def CHECK_ITEMS='macro_* keep_outs' openroad -no_init -no_splash -exit -threads 1 \
  scripts/check_floorplan.tcl > "$folder/moved.log" 2>&1 &
moved=$!
CHECK_DEF=$folder/intruder.def CHECK_ITEMS='macro_* keep_outs' openroad -no_init -no_splash -exit -threads 1 \
  scripts/check_floorplan.tcl > "$folder/intruder.log" 2>&1
intruder_status=$?
wait $moved
moved_status=$?
for copy in moved intruder; do
  echo "$copy:"
  grep -E "^(PASS|FAIL) " "$folder/$copy.log"
done

missed=0
for name in macro_grid macro_positions; do
  if [ $moved_status -eq 0 ] || ! grep -q "^FAIL  $name " "$folder/moved.log"; then
    echo "check_floorplan_routed_bad: the moved bank was not reported by $name"
    missed=1
  fi
done
if [ $intruder_status -eq 0 ] || ! grep -q "^FAIL  keep_outs " "$folder/intruder.log"; then
  echo "check_floorplan_routed_bad: the buffer in the narrow gap was not reported"
  missed=1
fi
# the buffer alone must fail, so the macro items pass on its copy
for name in macro_grid macro_positions; do
  if ! grep -q "^PASS  $name " "$folder/intruder.log"; then
    echo "check_floorplan_routed_bad: $name failed on the copy with the buffer alone"
    missed=1
  fi
done
[ $missed -eq 0 ] || exit 1
echo "check_floorplan_routed_bad: the check failed on both planted faults, as it must"
