#!/bin/sh
# The clock check must fail on a routed layout whose sensor_clk has no tree and one of whose banks
# gets its clock late, and name both.
set -u
folder=${CHECK_FOLDER:-$RESULTS/bad_clocks}
mkdir -p "$folder"
scripts/plant_bad_clocks.py "$RESULTS/final.def" "$folder/final.def" "$RESULTS/final.spef" "$folder/final.spef" || exit 1
CHECK_DEF=$folder/final.def CHECK_SPEF=$folder/final.spef CHECK_REPORT=$folder/check_clocks.rpt \
  openroad -no_init -no_splash -exit -threads ${THREADS:-4} scripts/check_clocks.tcl > "$folder/check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$folder/check.log"
missed=0
if [ $status -eq 0 ]; then
  echo "check_clocks_bad: the check passed a bad layout"
  missed=1
fi
if ! grep -q "^FAIL  tree_sensor_clk .*registers on the port's own net" "$folder/check.log"; then
  echo "check_clocks_bad: sensor_clk without a tree was not reported"
  missed=1
fi
if ! grep "^FAIL  sram_clocks " "$folder/check.log" | grep -qF 'u_ref_bank\[7\]'; then
  echo "check_clocks_bad: the late clock of bank 7 was not reported"
  missed=1
fi
[ $missed -eq 0 ] || exit 1
echo "check_clocks_bad: the check failed on both planted faults, as it must"
