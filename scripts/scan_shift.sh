#!/usr/bin/env bash
# Scan shift simulation of a placed or routed database through every chain of its scan definition
# Usage: scripts/scan_shift.sh [database] [scan definition], from the project root
set -euo pipefail

results=build/pinega_bsu/results/asap7/pinega_bsu/base
database=${1:-$results/6_final.odb}
definition=${2:-$(dirname "$database")/scan_chains.txt}
build=${SCAN_SHIFT_BUILD:-build/scan_shift}
threads=4

fail() {
  echo "SCAN-SHIFT FAIL $*"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "no database $database"
[ -f "$definition" ] || fail "no scan definition $definition"
rm -rf "$build"
mkdir -p "$build"

# Netlist, chain tables and the models that Liberty lacks
SCAN_DATABASE=$database SCAN_DEFINITION=$definition SCAN_BUILD=$build \
  timeout 600 openroad -no_init -no_splash -threads $threads -exit scripts/scan_shift.tcl \
  > "$build/netlist.log" 2>&1 || { tail -5 "$build/netlist.log"; fail "netlist and chain tables"; }
grep "^scan_shift:" "$build/netlist.log"

# Cell models from the slow-corner Liberty of every Vt the flow uses
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib* 2> /dev/null || true)
[ "$(echo "$libraries" | wc -l)" -eq 15 ] || fail "expected 15 Liberty files, found: $libraries"
script=""
for library in $libraries; do
  script+="read_liberty -ignore_miss_func $library; "
done
timeout 300 yosys -q -p "$script write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -5 "$build/cells.log"; fail "cell models"; }

# Build and run
timeout 1800 verilator --binary --timing --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique -j $threads --Mdir "$build/obj" -I"$build" \
  scripts/scan_shift_tb.sv "$build/netlist.v" "$build/cells.v" "$build/extra_models.v" \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "build"; }

status=0
timeout 600 "$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "simulation exit status $status"
[ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "SCAN-SHIFT PASS" ] || fail "no pass line"
! grep -q "SCAN-SHIFT FAIL" "$build/run.log" || fail "mismatches"
