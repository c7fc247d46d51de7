#!/bin/sh
# The model check must fail on a copy of the slow functional model in which east_data[5] comes 50 ps
# late and reg_ack has no arc, and name both ports.
set -u
results=${RESULTS:-build/ibc_search}
folder=${CHECK_FOLDER:-$results/reports/model_bad}
model=${MODEL_SOURCE:-$results/handoff/ibc_search_func_slow.lib}
parasitics=${MODEL_SOURCE_PARASITICS:-$results/coupling/model_slow.spef}
mkdir -p "$folder"

scripts/plant_bad_model.py "$model" "$folder/ibc_search_slow.lib" --late 'east_data[5]' --drop reg_ack || exit 1
${PYTHON_EXE:-python3} scripts/check_model.py --results "$results" --liberty "$folder/ibc_search_{corner}.lib" \
  --parasitics "slow=$parasitics" --corners slow --modes func --tolerance ${MODEL_TOLERANCE:-3} --pessimism ${MODEL_PESSIMISM:-15} \
  --threads ${MODEL_THREADS:-4} --out "$folder" > "$folder/check.log" 2>&1
status=$?
grep "^check_model: " "$folder/check.log"

missed=0
if [ $status -eq 0 ]; then
  echo "check_model_bad: the check passed a bad model"
  missed=1
fi
if ! grep -qF 'check_model: FAIL func slow east_data[5] setup' "$folder/check.log"; then
  echo "check_model_bad: the late arc of east_data[5] was not reported"
  missed=1
fi
if ! grep -qF 'check_model: FAIL func slow reg_ack setup: no path in the model' "$folder/check.log"; then
  echo "check_model_bad: the missing arc of reg_ack was not reported"
  missed=1
fi
[ $missed -eq 0 ] || exit 1
echo "check_model_bad: the check failed on both planted faults, as it must"
