#!/usr/bin/env bash
# Icarus run of the reset synchronizers: each output may change only at a rising edge of its own clock.
# Usage: scripts/reset_sync.sh, from the project root. RESET_SYNC_RTL and RESET_SYNC_TB name the sources.
set -euo pipefail

build=${RESET_SYNC_BUILD:-build/tb/reset_sync}
mkdir -p "$build"

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "RESET-SYNC FAIL $tool not found"; exit 1; }
done
rtl=${RESET_SYNC_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
[ -n "$rtl" ] || { echo "RESET-SYNC FAIL no RTL files"; exit 1; }
bench=${RESET_SYNC_TB:-tb/reset_sync_tb.sv}
[ -f "$bench" ] || { echo "RESET-SYNC FAIL $bench not found"; exit 1; }

iverilog -g2012 -o "$build/reset_sync.vvp" -s reset_sync_tb \
  "$bench" $rtl tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "RESET-SYNC FAIL build"; exit 1; }

# vvp ends with status 1 at $fatal and 124 when the time-out stops it.
status=0
timeout "${RESET_SYNC_TIMEOUT:-300}" vvp -n "$build/reset_sync.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ "$status" -ne 124 ] || { echo "RESET-SYNC FAIL time-out"; exit 1; }
[ "$status" -eq 0 ] || { echo "RESET-SYNC FAIL vvp ended with status $status"; exit 1; }
grep -q "^RESET-SYNC PASS" "$build/run.log" || { echo "RESET-SYNC FAIL no pass line"; exit 1; }
! grep -q "RESET-SYNC FAIL" "$build/run.log"
