#!/usr/bin/env bash
# Usage: scan_shift_sim.sh [NETLIST [SCAN_REPORT]]
set -u
cd "$(dirname "$0")/.."
project=$PWD
netlist=$(realpath -m "${1:-${SCAN_NETLIST:-build/flow/results/asap7/scrb/g8800/6_final.v}}")
report=$(realpath -m "${2:-${SCAN_REPORT:-build/flow/logs/asap7/scrb/eb6/3_3_place_gp.log}}")
out=$(realpath -m "${CHECK_OUT:-build/checks}/scan_shift")
simulate=${SIMULATE:-$project/tools/simulate.sh}
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

stop() {
  echo "scan_shift: FAIL $*"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
}

[ -r "$netlist" ] || stop "cannot read the netlist $netlist"
[ -r "$report" ] || stop "cannot read the scan report $report"
echo "scan_shift: netlist $netlist"

# CHAIN REPORT
# The stitching step reports the scan flip-flops and the range of chain lengths.
flops_line=$(grep -E '^scan: [0-9]+ scan flip-flops in ' "$report" | tail -n 1)
chains_line=$(grep -E '^scan: [0-9]+ chains of [0-9]+ to [0-9]+ flip-flops' "$report" | tail -n 1)
[[ $flops_line =~ ^scan:\ ([0-9]+)\ scan\ flip-flops ]] || stop "no count of scan flip-flops in $report"
flops=${BASH_REMATCH[1]}
[[ $chains_line =~ ^scan:\ ([0-9]+)\ chains\ of\ ([0-9]+)\ to\ ([0-9]+)\ flip-flops ]] || stop "no chain lengths in $report"
chains=${BASH_REMATCH[1]}
shortest=${BASH_REMATCH[2]}
longest=${BASH_REMATCH[3]}
echo "scan_shift: report gives $chains chains of $shortest to $longest flip-flops, $flops in all"

# CELL MODELS
# The kit models one threshold; the other two are the same cells renamed.
rm -rf "$out"
mkdir -p "$out/cells"
libraries=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  model=$kit/asap7sc7p5t_$group.v
  [ -r "$model" ] || stop "cannot read the cell models $model"
  libraries+=(--library "$model")
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/asap7sc7p5t_${group/RVT/${vt}VT}.v"
    libraries+=(--library "$out/cells/asap7sc7p5t_${group/RVT/${vt}VT}.v")
  done
done

# SIMULATION
(
  cd "$out" &&
  "$simulate" --top scan_shift_bench --gates --threads "${CHECK_THREADS:-1}" "${libraries[@]}" \
    "$project/scripts/scan_shift_bench.sv" "$netlist" "$project"/models/*.sv \
    "+chains=$chains" "+shortest=$shortest" "+longest=$longest" "+flops=$flops"
) > "$out/simulation.log" 2>&1
status=$?

# RESULT
# The bench's own items are taken over; its summary must be there, and every
# chain must have passed.
log=$out/simulation.log
grep -E '^scan_shift: (PASS|FAIL) ' "$log" > "$out/items"
grep -qE '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$log" ||
  echo "scan_shift: FAIL the bench ended without its summary, see $log" >> "$out/items"
[ "$status" -eq 0 ] || echo "scan_shift: FAIL the simulation exited with $status, see $log" >> "$out/items"
chains_passed=$(grep -cE '^scan_shift: PASS chain [0-9]+:' "$out/items")
[ "$chains_passed" -eq "$chains" ] ||
  echo "scan_shift: FAIL $chains_passed of $chains chains shifted cleanly" >> "$out/items"
cat "$out/items"
passed=$(grep -c '^scan_shift: PASS ' "$out/items")
failed=$(grep -c '^scan_shift: FAIL ' "$out/items")
echo "scan_shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
