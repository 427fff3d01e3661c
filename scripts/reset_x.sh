#!/usr/bin/env bash
# Icarus four-state run: control outputs must be known once both resets have acted.
# Usage: scripts/reset_x.sh [plusargs], from the project root (+skip_reset leaves the resets out).
set -euo pipefail

build=build/tb/reset_x
mkdir -p "$build"

command -v iverilog > /dev/null || { echo "RESET-X FAIL iverilog not found"; exit 1; }
rtl=${RESET_X_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
[ -n "$rtl" ] || { echo "RESET-X FAIL no RTL files in design.json"; exit 1; }

iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
  tb/reset_x_tb.sv $rtl tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "RESET-X FAIL build"; exit 1; }

timeout 120 vvp -n "$build/reset_x.vvp" "$@" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^RESET-X PASS" "$build/run.log" && ! grep -q "RESET-X FAIL" "$build/run.log"
