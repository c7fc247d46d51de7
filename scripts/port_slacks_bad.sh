#!/bin/sh
# The port slack table must fail on copies of the reports in which east_ready has no setup path, a
# line is cut short and the FF report is missing, and a timing session must fail without its SPEF.
set -u
reports=${PORT_REPORTS:-$RESULTS/reports/ports}
folder=$reports/bad
missed=0

# expect NAME TEXT: the last table or session run failed and printed TEXT
expect() {
  if [ $status -eq 0 ]; then
    echo "port_slacks_bad: $1 passed"
    missed=1
  elif ! grep -qF "$2" "$folder/$1.log"; then
    echo "port_slacks_bad: $1 failed without naming the fault"
    cat "$folder/$1.log"
    missed=1
  else
    grep -F "$2" "$folder/$1.log"
  fi
}

for tag in SS FF; do
  [ -s "$reports/ports_$tag.txt" ] || { echo "port_slacks_bad: no report $reports/ports_$tag.txt; run make port-slacks first"; exit 1; }
done

# east_ready without its setup path
mkdir -p "$folder/no_path"
sed 's/^port setup east_in east_ready input [-0-9.]* .*/port setup east_in east_ready input none -/' \
  "$reports/ports_SS.txt" > "$folder/no_path/ports_SS.txt"
cp "$reports/ports_FF.txt" "$folder/no_path/"
PORT_ROLE=table PORT_REPORTS=$folder/no_path tclsh scripts/port_slacks.tcl > "$folder/no_path.log" 2>&1
status=$?
expect no_path "FAIL east_ready has no setup path at SS"

# a line cut short
mkdir -p "$folder/cut_line"
sed '/^port hold .* reg_rdata\[8\] /s/ [^ ]*$//' "$reports/ports_FF.txt" > "$folder/cut_line/ports_FF.txt"
cp "$reports/ports_SS.txt" "$folder/cut_line/"
PORT_ROLE=table PORT_REPORTS=$folder/cut_line tclsh scripts/port_slacks.tcl > "$folder/cut_line.log" 2>&1
status=$?
expect cut_line "unreadable line"

# the FF report missing
mkdir -p "$folder/no_report"
rm -f "$folder/no_report/ports_FF.txt"
cp "$reports/ports_SS.txt" "$folder/no_report/"
PORT_ROLE=table PORT_REPORTS=$folder/no_report tclsh scripts/port_slacks.tcl > "$folder/no_report.log" 2>&1
status=$?
expect no_report "no report"

# a session without its SPEF
PORT_ROLE=time PORT_CORNER=slow PORT_REPORTS=$folder/no_spef PORT_PARASITICS=$folder/missing.spef \
  openroad -no_init -no_splash -exit -threads 1 scripts/port_slacks.tcl > "$folder/no_spef.log" 2>&1
status=$?
expect no_spef "no parasitics in $folder/missing.spef"

[ $missed -eq 0 ] || exit 1
echo "port_slacks_bad: the table and the session failed on every planted fault, as they must"
