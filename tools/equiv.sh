#!/usr/bin/env bash
# Equivalence of the placed, scan-stitched netlist against the RTL, in functional mode.
# Usage: tools/equiv.sh DATABASE STAGES_DIR WORK_DIR THREADS RTL_FILES...
# STAGES_DIR holds the inner stages of the synthesis run that made the netlist; they guide the proof.
set -euo pipefail
database=$1
stages=$2
work=$(realpath -m "$3")
threads=$4
shift 4
rtl=("$@")
platform=$FLOW_HOME/platforms/asap7

rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
libs=()
for vt in L R SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    case $vt in L) name=LVT ;; R) name=RVT ;; SL) name=SLVT ;; esac
    libs+=($(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib* | head -n 1))
  done
done
for sram in fakeram7_64x256 fakeram_256x64 fakeram7_256x32; do
  libs+=("$platform/lib/NLDM/$sram.lib")
done
# The checker reads plain Liberty only.
plain=()
for lib in "${libs[@]}"; do
  out=$work/in/$(basename "${lib%.gz}")
  case $lib in *.gz) zcat "$lib" > "$out" ;; *) cp "$lib" "$out" ;; esac
  plain+=("in/$(basename "$out")")
done

# REFERENCE
# The scan outputs exist only after scan insertion, so they leave the reference and the netlist alike.
gatesyn ref --top scrb --remove-port scan_out $(printf -- '--lib %s ' "${libs[@]}") \
  -o "$work/in/ref.v" --findings "$work/ref.findings" "${rtl[@]}" > "$work/ref.log" 2>&1

# NETLIST
cat > "$work/write_netlist.tcl" <<TCL
read_db $(realpath "$database")
write_verilog $work/in/net_full.v
TCL
laypnr -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 - "$work/in/net_full.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(");")
head = re.sub(r",?\s*scan_out\b", "", head, count=1)
rest = re.sub(r"\boutput\s+\[23:0\]\s+scan_out;", "wire [23:0] scan_out;", rest, count=1)
if "scan_out" in head or "wire [23:0] scan_out;" not in rest:
    sys.exit("equiv: could not take scan_out off the netlist")
open(sys.argv[2], "w").write(head + sep + rest)
PY
rm -f "$work/in/net_full.v"
cp -r "$stages" "$work/in/stages"

# JOB
# The reference holds x where the RTL leaves a value open (reads past the end of an array, unset
# defaults; ref.findings lists them as x), so an x of the reference may take any value.
libs_yaml=$(printf "'%s', " "${plain[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'scrb'
verilog_design2_top: 'scrb'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, lane_rst_n: 0, mgmt_rst_n: 0}
reset_cycles: 4
clock: ['core_clk', $(for i in $(seq 0 19); do printf "'lane_clk[%d]', " $i; done)'mgmt_clk', 'scan_clk']
threads: $threads
budget_wall_s: 3000
hints: ['in/stages']
report_json: 'equiv.json'
log_file: 'equiv.log'
YAML

cd "$work"
eqcheck --config job.yaml
