#!/bin/sh
# The layout check must fail on a routed layout with planted faults, and name each of them.
set -u
folder=${CHECK_FOLDER:-$RESULTS/bad_layout}
mkdir -p "$folder"

# items under test: CHECK_ITEMS holds glob patterns of item names, as check_layout.tcl reads them
set -f
wanted() {
  for pattern in ${CHECK_ITEMS:-*}; do
    case $1 in
      $pattern) return 0 ;;
    esac
  done
  return 1
}

scripts/plant_bad_layout.py "$RESULTS/final.def" "$folder/faults.def" "$folder/moved.def" > "$folder/planted.txt" || exit 1
cat "$folder/planted.txt"

# the moved sensor gets a copy of its own, since it also lands on cells and wires
CHECK_DEF=$folder/faults.def openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl \
  > "$folder/faults.log" 2>&1 &
faults=$!
CHECK_DEF=$folder/moved.def openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl \
  > "$folder/moved.log" 2>&1
moved_status=$?
wait $faults
faults_status=$?
gds_status=1
if wanted reserved_tracks_gds; then
  $PYTHON_EXE scripts/plant_bad_gds.py "$RESULTS/final.gds" "$folder/final.gds" "$RESULTS/final.def" || exit 1
  $PYTHON_EXE scripts/check_reserved_gds.py "$folder/final.gds" "$RESULTS/final.def" > "$folder/gds.log" 2>&1
  gds_status=$?
fi

grep -E "^(PASS|FAIL) |^      " "$folder/faults.log"
grep -E "^(PASS|FAIL) " "$folder/moved.log"
if wanted reserved_tracks_gds; then
  grep -E "^(PASS|FAIL) " "$folder/gds.log"
fi
missed=0
if [ $faults_status -eq 0 ] || { wanted sensor_centroid && [ $moved_status -eq 0 ]; } || [ $gds_status -eq 0 ]; then
  echo "check_layout_bad: the check passed a bad layout"
  missed=1
fi
for name in utilization slvt_share sensor_halo_cells reserved_tracks sensor_routing sensor_clocks sensor_supply; do
  wanted $name || continue
  if ! grep -q "^FAIL  $name " "$folder/faults.log"; then
    echo "check_layout_bad: the planted fault of $name was not reported"
    missed=1
  fi
done
if wanted sensor_supply; then
  for message in "3 cuts on V7" "AVDD shorted to VDD"; do
    if ! grep -q "^FAIL  sensor_supply .*$message" "$folder/faults.log"; then
      echo "check_layout_bad: sensor_supply did not report '$message'"
      missed=1
    fi
  done
fi
# the current layout may already fail sensor_routing, so the planted net itself must be named
net=$(awk '$1 == "sensor_routing" { print $2 }' "$folder/planted.txt")
if wanted sensor_routing && { [ -z "$net" ] || ! grep -q "^      $net on " "$folder/faults.log"; }; then
  echo "check_layout_bad: the planted M3 wire of $net over the sensor was not named"
  missed=1
fi
if wanted reserved_tracks_gds && ! grep -q "^FAIL  reserved_tracks_gds " "$folder/gds.log"; then
  echo "check_layout_bad: the M7 box on a reserved track of the GDS was not reported"
  missed=1
fi
if wanted sensor_centroid && ! grep -q "^FAIL  sensor_centroid " "$folder/moved.log"; then
  echo "check_layout_bad: the moved sensor was not reported"
  missed=1
fi
[ $missed -eq 0 ] || exit 1
echo "check_layout_bad: the check failed on every planted fault, as it must"
