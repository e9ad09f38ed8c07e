#!/usr/bin/env bash
set -euo pipefail
work=$1
netlist=$2
stages=$3
rtl=$4
lanes=$5
threads=$6
project=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in R L SL; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram7_2048x39.lib" "$lib_dir/fakeram_256x128.lib")

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# The synthesis stages guide the search from the RTL to the netlist.
cp -r "$project/$stages" in/stages

# Reference from the RTL, without the scan outputs that only the netlist drives
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
rtl_paths=()
for file in $rtl; do rtl_paths+=("$project/$file"); done
gatesyn ref --top gme_top -G LANES="$lanes" "${lib_args[@]}" --remove-port scan_out \
  --findings in/ref.found -o in/ref.v "${rtl_paths[@]}" > ref.log 2>&1

# Candidate: the placed netlist with scan_out made an inner wire
python3 - "$project/$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\])\s+scan_out\s*;", r"wire \1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
  golden_x=dont_care
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gme_top'
verilog_design2_top: 'gme_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 900
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
YAML

eqcheck --config job.yaml
