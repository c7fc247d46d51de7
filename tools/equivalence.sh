#!/bin/sh
# eqcheck of a netlist against the RTL: tools/equivalence.sh FOLDER NETLIST SOURCE..
# STAGES names the synthesis stages that guide the search.
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job runs in
# the real folder with its inputs one level below.
set -eu
folder=$1
netlist=$2
shift 2
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/reference" "$work/candidate" "$work/stages"
mkdir -p "$work/reference" "$work/candidate"

libs=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $PLATFORM_LIB/asap7sc7p5t_$group"
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_64x256; do
  libs="$libs $PLATFORM_LIB/$macro.lib"
done
libs="$libs $(realpath "$SENSOR_LIB")"

# reference without the scan outputs, which the RTL ties low
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top ibc_search $lib_flags --remove-port scan_out -o "$work/reference/ibc_search.v" \
  --findings "$work/reference/findings.txt" "$@" > "$work/reference.log" 2>&1

# a copy of the netlist without its scan path: scan_out becomes an inner wire, every scan input is
# tied low and the lockup latches, which then drive nothing, are taken out. with scan_en held at 0
# none of this can reach a register, so the proof covers every functional path.
# a metal-only change leaves eco_name_map.txt beside its netlist: each spare flop that holds a new
# register takes that register's name in the copy, so that the proof pairs it with the register.
python3 - "$netlist" "$work/candidate/ibc_search.v" "$(dirname "$netlist")/eco_name_map.txt" <<'PYTHON'
import os
import re
import sys
text = open(sys.argv[1]).read()
if os.path.exists(sys.argv[3]):
    for line in open(sys.argv[3]):
        if not line.strip():
            continue
        spare, register = line.split()
        pattern = r"(\n\s*\w+\s+)" + re.escape(spare) + r"(\s*\()"
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"equivalence: {spare} of the name map stands {count} times in the netlist")
        print(f"equivalence: {spare} named {register} after the name map")
head_end = text.index(");")
head = re.sub(r",\s*scan_out\b", "", text[:head_end])
body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", text[head_end:], count=1)
if "scan_out" in head or "wire [7:0] scan_out;" not in body:
    sys.exit("equivalence: scan_out is still a port of the candidate")
body, inputs = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
body, latches = re.subn(r"\n\s*DLLx1_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);", "", body)
print(f"equivalence: {inputs} scan inputs tied low, {latches} lockup latches taken out")
open(sys.argv[2], "w").write(head + body)
PYTHON
cp -r "$STAGES" "$work/stages"

{
  echo "input_paths:"
  echo "  - ['reference/ibc_search.v', 'reference/ibc_search.v.boxes']"
  echo "  - ['candidate/ibc_search.v', 'reference/ibc_search.v.boxes']"
  echo "verilog_design1_top: 'ibc_search'"
  echo "verilog_design2_top: 'ibc_search'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'reg_clk', 'sensor_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['stages']"
  echo "budget_wall_s: 1800"
  echo "threads: ${THREADS:-8}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status (0 is the only pass)" >&2
  exit 1
fi
