#!/usr/bin/env bash
# Builds the bench with another elastic buffer depth and runs the twelve bench runs of design.json.
# Usage: scripts/eb_depth_runs.sh DEPTH [OUT]   (OUT defaults to build/eb<DEPTH>)
set -euo pipefail
cd "$(dirname "$0")/.."

depth=${1:?elastic buffer depth}
out=${2:-build/eb$depth}
jobs=${JOBS:-3}
rm -rf "$out"
mkdir -p "$out"
make --no-print-directory sources > /dev/null

# CELL MODELS
# The three kit cells that the RTL instantiates, as their Liberty functions give them.
cat > "$out/cells.sv" <<'CELLS'
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
CELLS

# BENCH COPY
# The sign-off bench may not override the block's parameters, so the copy built
# here is the only one that hands the depth to the block.
sed 's/^  scrb dut (/  scrb #(.EB_DEPTH(EB_DEPTH)) dut (/' build/src/tb/scrb_tb.sv > "$out/scrb_tb.sv"
grep -q 'scrb #(.EB_DEPTH(EB_DEPTH)) dut (' "$out/scrb_tb.sv" || { echo "bench copy: block instance not found" >&2; exit 1; }

# BUILD
mapfile -t sources < <(python3 -c '
import json
d = json.load(open("design.json"))
print("\n".join(d["files"] + [f for f in d["bench"]["files"] if f != "build/src/tb/scrb_tb.sv"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module scrb_tb -GEB_DEPTH="$depth" --Mdir "$out/obj" -o bench -j "$jobs" -CFLAGS -O1 --output-split-cfuncs 1000 \
  -Ibuild/src/tb -Ibuild/src/rtl "$out/cells.sv" models/*.sv "${sources[@]}" "$out/scrb_tb.sv" > "$out/build.log" 2>&1

# RUNS
python3 -c '
import json
for p in json.load(open("design.json"))["bench"]["plusargs"]:
    print(p)' > "$out/runs.txt"
run_one() {
  local args=$1 out=$2 name
  name=$(echo "$args" | tr -d "+" | tr " " ",")
  timeout 120 "$out/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$out/run.$name.log" 2>&1 || true
  # The simulator's own closing statistics follow the bench's last line
  if [ "$(grep -v '^- ' "$out/run.$name.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/run.$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
  fi
}
export -f run_one
xargs -a "$out/runs.txt" -d '\n' -P "$jobs" -I{} bash -c 'run_one "$1" "$2"' _ {} "$out" | sort -k2 > "$out/summary.txt"
cat "$out/summary.txt"
