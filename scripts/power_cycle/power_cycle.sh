#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# power_cycle.sh : four-state power-cycle simulation of the netlists
# -----------------------------------------------------------------------------
set -uo pipefail

# The whole script is read before it runs, so that an edit during a long
# simulation cannot change the lines still to come.
{

# settings as NAME=value arguments or from the environment
# shellcheck source=scripts/args.sh
source "$(dirname "$0")/../../scripts/args.sh" || exit 1
settings "power_cycle.sh [TOP=file.v|file.odb|rtl] [SLICE=file.v|file.odb] [OUT=dir] [PLUSARGS='+rise_cycles=N ...']" "$@"

cd "$(dirname "$0")/../.."
SLICE=${SLICE:-build/flow/tau_slice/results/asap7/tau_slice/base/6_final.v}
TOP=${TOP:-build/flow/tau_top/results/asap7/tau_top/base/6_final.v}
OUT=${OUT:-build/power_cycle/final}
PLUSARGS=${PLUSARGS:-}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
SIM_TIMEOUT=${SIM_TIMEOUT:-5400}

fail() {
  echo "POWER CYCLE FAIL: $*"
  exit 1
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$OUT" || fail "cannot make $OUT"
rm -rf "$OUT"/*.log "$OUT"/*.vvp "$OUT"/power_hooks.svh "$OUT"/cells.v "$OUT"/case

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# netlist LEVEL SOURCE: a Verilog netlist as given, or one written from a
# database into OUT, named in NETLIST
netlist() {
  case "$2" in
    *.v)
      [ -s "$2" ] || fail "no $1 netlist $2"
      NETLIST="$2" ;;
    *.odb)
      [ -f "$2" ] || fail "no $1 database $2"
      command -v openroad >/dev/null || fail "openroad not found"
      rm -f "$OUT/$1.v"
      ODB="$2" VERILOG_OUT="$OUT/$1.v" timeout 1800 openroad -no_init -no_splash -exit \
        scripts/power_cycle/write_netlist.tcl > "$OUT/$1_netlist.log" 2>&1
      [ $? -eq 0 ] && [ -s "$OUT/$1.v" ] || fail "netlist of $2 not written (see $OUT/$1_netlist.log)"
      grep '^power_cycle:' "$OUT/$1_netlist.log"
      NETLIST="$OUT/$1.v" ;;
    *)
      fail "$1 must be a .v netlist or an .odb database: $2" ;;
  esac
}

netlist tau_slice "$SLICE"
SLICE_NETLIST=$NETLIST
if [ "$TOP" = rtl ]; then
  TOP_NETLIST=rtl
  # the top's RTL, without the files of the slice
  mapfile -t DESIGN < <(python3 -c '
import json
slice_only = {"rtl/tau_slice.sv", "rtl/tau_write_queue.sv", "rtl/tau_bank_ram.sv",
              "rtl/tau_crossbar.sv", "rtl/tau_lane.sv"}
for name in json.load(open("design.json"))["files"]:
    if name not in slice_only:
        print(name)
')
  [ ${#DESIGN[@]} -gt 0 ] || fail "cannot read the file list of design.json"
else
  netlist tau_top "$TOP"
  TOP_NETLIST=$NETLIST
  DESIGN=("$TOP_NETLIST")
fi
echo "power_cycle: slice $SLICE_NETLIST, top $TOP_NETLIST"

# -----------------------------------------------------------------------------
# Case, cell models and hooks
# -----------------------------------------------------------------------------

python3 scripts/power_cycle/power_case.py "$OUT/case" power_cycle > "$OUT/case.log" 2>&1 \
  || fail "case not written (see $OUT/case.log)"
python3 scripts/power_cycle/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$OUT/cells.v" \
  || fail "cell models not written"
python3 scripts/power_cycle/hooks.py "$SLICE_NETLIST" "$TOP_NETLIST" "$OUT/power_hooks.svh" \
  || fail "hooks not written"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -s tau_power_cycle -I "$OUT" -o "$OUT/power_cycle.vvp" \
  tb/tau_tb_pkg.sv tb/tau_tb_memory.sv tb/tau_tb_supply.sv \
  tb/power_cycle/tau_power_cycle.sv "${DESIGN[@]}" "$SLICE_NETLIST" \
  sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv "$OUT/cells.v" \
  > "$OUT/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\|System task (\$error) cannot be synthesized\|timescale' \
  "$OUT/compile.log" | head -20
[ $status -eq 0 ] && [ -f "$OUT/power_cycle.vvp" ] || fail "compile failed (see $OUT/compile.log)"
compiled=$(date +%s)
echo "power_cycle: compile took $((compiled - start)) s"

# shellcheck disable=SC2086
timeout "$SIM_TIMEOUT" vvp -n "$OUT/power_cycle.vvp" +case=power_cycle +cases="$OUT/case" $PLUSARGS \
  > "$OUT/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep '^POWER CYCLE\|^check \|^FIGURE cycles\|power cycle: \(slices\|pwr_sw_good\|pwr_sw_req\|brown-out\|supply\|stopping\)' "$OUT/sim.log" | head -80
echo "power_cycle: simulation took $((finished - compiled)) s"
[ $status -eq 124 ] && fail "simulation timed out after $SIM_TIMEOUT s (see $OUT/sim.log)"
[ $status -eq 0 ] || fail "simulator exited with $status (see $OUT/sim.log)"
grep -q 'ERROR' "$OUT/sim.log" && fail "simulator errors (see $OUT/sim.log)"
grep -q '^POWER CYCLE PASS$' "$OUT/sim.log" \
  || fail "$(grep -m1 '^POWER CYCLE FAIL' "$OUT/sim.log" | sed 's/^POWER CYCLE FAIL: *//' || echo 'no result line')"
echo "POWER CYCLE PASS: top $TOP_NETLIST, slice $SLICE_NETLIST"
exit 0
}
