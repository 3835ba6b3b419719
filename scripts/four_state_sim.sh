#!/usr/bin/env bash
# Usage: four_state_sim.sh [+PLUSARG]...
set -u
cd "$(dirname "$0")/.."
project=$PWD
out=$(realpath -m "${CHECK_OUT:-build/checks}/four_state")
simulate=${SIMULATE:-$project/tools/simulate.sh}
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

stop() {
  echo "four_state: FAIL $*"
  echo "four_state: 0 passed, 1 failed"
  exit 1
}

# SOURCES
# The RTL instantiates a few of the kit's cells (clock gates and clock
# multiplexers), which come from the kit's models.
# CHECK_RTL names the RTL folder: the patched copy in build/src/rtl unless told.
rtl=$(realpath -m "${CHECK_RTL:-$project/build/src/rtl}")
sources=("$rtl"/*.sv "$project"/models/*.sv)
[ -r "$rtl/scrb.sv" ] || stop "cannot read the RTL in $rtl"
libraries=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  [ -r "$kit/asap7sc7p5t_$group.v" ] || stop "cannot read the cell models $kit/asap7sc7p5t_$group.v"
  libraries+=(--library "$kit/asap7sc7p5t_$group.v")
done

# SIMULATION
# Four states from X, with no register given a start value.
rm -rf "$out"
mkdir -p "$out"
(
  cd "$out" &&
  "$simulate" --top four_state_bench --threads "${CHECK_THREADS:-1}" "${libraries[@]}" \
    "$project/scripts/four_state_bench.sv" "${sources[@]}" "$@"
) > "$out/simulation.log" 2>&1
status=$?

# RESULT
# The bench gives an item for each of its nine outputs and one for the
# register reads; its summary must be there too.
log=$out/simulation.log
grep -E '^four_state: (PASS|FAIL) ' "$log" > "$out/items"
grep -qE '^four_state: [0-9]+ passed, [0-9]+ failed$' "$log" ||
  echo "four_state: FAIL the bench ended without its summary, see $log" >> "$out/items"
[ "$status" -eq 0 ] || echo "four_state: FAIL the simulation exited with $status, see $log" >> "$out/items"
items=$(grep -cE '^four_state: (PASS|FAIL) (fe_|phy_|mgmt_|register)' "$out/items")
[ "$items" -eq 10 ] || echo "four_state: FAIL the bench gave $items of its 10 items" >> "$out/items"
cat "$out/items"
passed=$(grep -c '^four_state: PASS ' "$out/items")
failed=$(grep -c '^four_state: FAIL ' "$out/items")
echo "four_state: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
