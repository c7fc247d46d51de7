#!/bin/sh
# The abstract check must fail on a copy of the abstract with planted faults, and name each of them.
set -u
abstract=$1
def=$2
tech=$3
folder=$4
mkdir -p "$folder"
scripts/plant_bad_abstract.py "$abstract" "$folder/faults.lef" "$def" > "$folder/planted.txt" || exit 1
cat "$folder/planted.txt"
scripts/check_abstract.py "$folder/faults.lef" "$def" "$tech" > "$folder/check.log" 2>&1
status=$?
cat "$folder/check.log"

missed=0
if [ $status -eq 0 ]; then
  echo "check_abstract_bad: the check passed a bad abstract"
  missed=1
fi
for name in abstract_size abstract_pins abstract_m7 abstract_layers; do
  if ! grep -q "^FAIL  $name " "$folder/check.log"; then
    echo "check_abstract_bad: $name did not fail"
    missed=1
  fi
done
closed=$(awk '$1 == "reserved_closed" { print $2 }' "$folder/planted.txt")
opening=$(awk '$1 == "extra_opening" { print $2 }' "$folder/planted.txt")
for detail in "reserved track 900 at x $closed um closed" "opening at x $opening to " \
  "east_data\[3\] shapes differ" "north_cmd_valid missing" "reg_ack is INPUT in the abstract" "M3 open at x "; do
  if ! grep -q "^      $detail" "$folder/check.log"; then
    echo "check_abstract_bad: the planted fault '$detail' was not named"
    missed=1
  fi
done
[ $missed -eq 0 ] || exit 1
echo "check_abstract_bad: the check failed on every planted fault, as it must"
