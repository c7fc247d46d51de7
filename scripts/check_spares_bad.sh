#!/bin/sh
# The spare check must fail on each planted fault, each in its own copy of the routed DEF, name the item
# that the fault breaks, and fail on a missing layout. A copy that comes with a list of taken spares is
# checked as a change's layout.
set -u
folder=$RESULTS/bad_spares
rm -rf "$folder"
mkdir -p "$folder"
scripts/plant_bad_spares.py "$RESULTS/final.def" "$folder" || exit 1

faults="group_removed:coverage group_incomplete:group_kinds over_share:spare_area input_untied:tied_inputs
  output_used:open_outputs flop_in_chain:scan_chains revision_apart:revision_ties spare_moved:spares_in_place
  keep_out:keep_outs clock_leaf_far:spare_clock_leaves no_spares:spares_found
  taken_unlisted:open_outputs missing:layout"

# three checks at a time, one thread each
for entry in $faults groups_taken:none; do
  echo "${entry%%:*}"
done | xargs -P 3 -I FAULT sh -c 'if [ -f $0/FAULT.taken ]; then export CHECK_TAKEN=$0/FAULT.taken; fi; \
  CHECK_DEF=$0/FAULT.def CHECK_REPORT=$0/FAULT.reach openroad -no_init -no_splash -exit -threads 1 \
  scripts/check_spares.tcl > $0/FAULT.log 2>&1; echo $? > $0/FAULT.status; rm -f $0/FAULT.def' "$folder"

missed=0
for entry in $faults; do
  fault=${entry%%:*}
  item=${entry#*:}
  status=$(cat "$folder/$fault.status" 2>/dev/null || echo none)
  line=$(grep -E "^FAIL  $item " "$folder/$fault.log")
  if [ "$status" = 0 ] || [ "$status" = none ] || [ -z "$line" ]; then
    echo "check_spares_bad: $fault was not reported as a failure of $item (exit $status)"
    missed=1
  elif [ -f "$folder/$fault.names" ] && ! grep -qE "^ +$(cat "$folder/$fault.names") " "$folder/$fault.log"; then
    # the item may fail on the layout itself, so the cell of the fault must be among those it names
    echo "check_spares_bad: $fault failed $item without naming $(cat "$folder/$fault.names")"
    missed=1
  else
    echo "$fault: $line"
  fi
done
# spares that the change took and listed are no fault of their own: the groups stay in place, and the
# coverage line counts the cells left without a free spare of some function
if ! grep -q "^PASS  open_outputs " "$folder/groups_taken.log" || \
    ! grep -qE "^PASS  coverage .*without a free spare of every function in reach" "$folder/groups_taken.log"; then
  echo "check_spares_bad: groups_taken was not judged as a change that used up the spares near one point"
  missed=1
else
  echo "groups_taken: $(grep -E '^PASS  coverage ' "$folder/groups_taken.log")"
fi
[ $missed -eq 0 ] || exit 1
echo "check_spares_bad: the check failed on every planted fault, as it must"
