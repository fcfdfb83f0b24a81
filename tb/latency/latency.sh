#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# latency.sh : every bench run with the latency and slice-port probes
# -----------------------------------------------------------------------------
set -uo pipefail

# settings as NAME=value arguments or from the environment
# shellcheck source=scripts/args.sh
source "$(dirname "$0")/../../scripts/args.sh" || exit 1
settings "latency.sh [OUT=dir] [JOBS=n]" "$@"

cd "$(dirname "$0")/../.."
OUT=${OUT:-build/latency}
JOBS=${JOBS:-4}
PERIOD_NS=${PERIOD_NS:-0.909}

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

for tool in python3 verilator make; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$OUT" || fail "cannot make $OUT"
rm -rf "$OUT"/obj "$OUT"/*.log

# design and bench files of design.json, each once, then the SRAM models,
# the clock gate model and the probes
SOURCES=$(python3 -c '
import json
design = json.load(open("design.json"))
seen = []
for name in design["files"] + design["bench"]["files"]:
    if name not in seen:
        seen.append(name)
print(" ".join(seen))
') || fail "cannot read design.json"
RUNS=$(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
') || fail "cannot read the runs of design.json"

# build
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tau_tb --Mdir "$OUT/obj" -o bench -j "$JOBS" \
  sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv tb/latency/tau_tb_latency_cells.sv \
  $SOURCES tb/latency/tau_tb_latency.sv tb/latency/tau_tb_slice_ports.sv > "$OUT/build.log" 2>&1 \
  || fail "build failed (see $OUT/build.log)"

# runs
status=0
while read -r run; do
  [ -n "$run" ] || continue
  name=${run#+test=}
  # shellcheck disable=SC2086
  "$OUT/obj/bench" $run "+period_ns=$PERIOD_NS" > "$OUT/$name.log" 2>&1
  bench=$(grep -m1 '^BENCH PASS\|^BENCH FAIL' "$OUT/$name.log" || echo "no bench result")
  result=$(grep -m1 '^LATENCY PASS\|^LATENCY FAIL: [0-9]* of' "$OUT/$name.log" || echo "LATENCY FAIL: no summary")
  ports=$(grep -m1 '^SLICE PORTS PASS\|^SLICE PORTS FAIL: [0-9]* of' "$OUT/$name.log" \
          || echo "SLICE PORTS FAIL: no summary")
  echo "$name: $bench; $result; $ports"
  grep '^LATENCY FAIL: cell\|^LATENCY FAIL: output' "$OUT/$name.log" | head -3 | sed 's/^/  /'
  grep '^SLICE PORTS FAIL: u_slice' "$OUT/$name.log" | head -3 | sed 's/^/  /'
  grep '^LATENCY \(first\|last\|cells of\|longest\)' "$OUT/$name.log" | sed 's/^/  /'
  case "$result" in
    "LATENCY PASS") ;;
    *) status=1 ;;
  esac
  case "$ports" in
    "SLICE PORTS PASS") ;;
    *) status=1 ;;
  esac
  case "$bench" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done <<< "$RUNS"

if [ $status -eq 0 ]; then
  echo "PROBES PASS"
else
  echo "PROBES FAIL (logs in $OUT)"
fi
exit $status
