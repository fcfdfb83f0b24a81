#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# four_state.sh : four-state reset simulation of the RTL
# -----------------------------------------------------------------------------
set -uo pipefail

# settings as NAME=value arguments or from the environment
# shellcheck source=scripts/args.sh
source "$(dirname "$0")/../../scripts/args.sh" || exit 1
settings "four_state.sh [RTL_DIR=dir] [OUT=dir]" "$@"

cd "$(dirname "$0")/../.."
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/scan_sim/four_state}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
CELLS="$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
       $PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
SIM_TIMEOUT=${SIM_TIMEOUT:-600}

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in $CELLS; do
  [ -f "$file" ] || fail "no cell models $file"
done
mkdir -p "$OUT" || fail "cannot make $OUT"
rm -f "$OUT"/*.log "$OUT"/*.vvp

# The design's files in the order of design.json, taken from RTL_DIR. The
# clock gate and the clamp enable instantiate kit cells, whose models come
# from the platform.
SOURCES=$(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")))
' "$RTL_DIR") || fail "cannot read the file list of design.json"
for file in $SOURCES; do
  [ -f "$file" ] || fail "no source $file"
done

start=$(date +%s)
# shellcheck disable=SC2086
iverilog -g2012 -s tau_four_state_tb -o "$OUT/four_state.vvp" \
  $SOURCES sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv $CELLS tb/four_state/tau_four_state_tb.sv \
  > "$OUT/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\|System task (\$error) cannot be synthesized' \
  "$OUT/compile.log" | head -20
[ $status -eq 0 ] && [ -f "$OUT/four_state.vvp" ] || fail "compile failed (see $OUT/compile.log)"

timeout "$SIM_TIMEOUT" vvp -n "$OUT/four_state.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep -v '^FOUR STATE\|\$finish called' "$OUT/sim.log" | head -40
echo "four_state: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out after $SIM_TIMEOUT s"
[ $status -eq 0 ] || fail "simulator exited with $status (see $OUT/sim.log)"
errors=$(grep -c -i '^error\|assert' "$OUT/sim.log")
[ "$errors" -eq 0 ] || fail "$errors assertion messages from the RTL (see $OUT/sim.log)"
result=$(grep -m1 '^FOUR STATE \(PASS\|FAIL\)' "$OUT/sim.log")
case "$result" in
  "FOUR STATE PASS") echo "FOUR STATE PASS: $RTL_DIR" ;;
  "FOUR STATE FAIL"*) echo "$result (see $OUT/sim.log)"; exit 1 ;;
  *) fail "no result line (see $OUT/sim.log)" ;;
esac
