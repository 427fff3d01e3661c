#!/usr/bin/env bash
# Each of the project's own checks, run once on a bad input that it must refuse
# Usage: scripts/negatives.sh [final database] [hand-off folder], from the project root, after the flow has
# reached GDS and make handoff has run.
# The bad inputs are made here at run time from the final database, its scan definition and the views:
#   reset-x          the four-state run without its resets (+skip_reset)
#   reset-sync       the RTL with a reset synchronizer that clears both flops asynchronously on the pin's fall
#   scan-shift       the scan definition with two neighbouring flops of chain 0 swapped
#   check-slices     a copy of the database with the first scripted DFT register moved 40 um toward the middle
#   check-targets    the scan definition with chain 15 left out
#   scan port links  the scan definition with the first flop of chain 0 swapped with its middle one, which
#                    lies at the far end of the chain (check-targets)
#   cell targets     a copy of the final database with 3,100 more hold buffers, 1,900 more balancing
#                    buffers and 12 buffers in series at the clk port (check-targets: cells, hold buffers,
#                    tree cells and clk insertion)
#   check-floorplan  a copy of the globally placed database with the first SRAM moved 5 um east
#   check-views      the views with the LEF shapes of the first two M4 pins of the west edge swapped
#   sram-lead        a clock-breakdown corner result of one arrival line that does not end with 'done'
#   power-groups     a sign-off power table of three instances whose second line has a power that is not a
#                    number, beside a report of 1 mW (not a check with a limit, but it must refuse the table)
# The script passes only if every check fails on its bad input, and says which did not.
set -uo pipefail

results=build/pinega_bsu/results/asap7/pinega_bsu/base
database=$(realpath "${1:-$results/6_final.odb}")
definition=$(dirname "$database")/scan_chains.txt
views=$(realpath -m "${2:-build/pinega_bsu/handoff}")
work=$(realpath -m build/negatives)
rm -rf "$work"
mkdir -p "$work"

for file in "$database" "$definition" "$views/pinega_bsu.lef" "$views/pin_order.tsv"; do
  [ -f "$file" ] || { echo "NEGATIVES FAIL no $file"; exit 1; }
done
command -v openroad > /dev/null || { echo "NEGATIVES FAIL openroad not found"; exit 1; }

# Bad inputs
python3 - "$definition" "$work" << 'EOF2' || { echo "NEGATIVES FAIL could not write the bad scan definitions"; exit 1; }
import sys
lines = open(sys.argv[1]).read().splitlines()
flops = [i for i, line in enumerate(lines) if line.startswith("flop ")]
swapped = list(lines)
swapped[flops[1]], swapped[flops[2]] = lines[flops[2]], lines[flops[1]]
open(sys.argv[2] + "/swapped_chains.txt", "w").write("\n".join(swapped) + "\n")
kept, skip = [], False
for line in lines:
    if line.startswith("chain "):
        skip = line.split()[1] == "15"
    if not skip:
        kept.append(line)
if len(kept) == len(lines):
    sys.exit("no chain 15")
open(sys.argv[2] + "/fifteen_chains.txt", "w").write("\n".join(kept) + "\n")
start = next(i for i, line in enumerate(lines) if line.startswith("chain "))
end = next((i for i, line in enumerate(lines) if i > start and line.startswith("chain ")), len(lines))
chain_flops = [i for i in range(start, end) if lines[i].startswith("flop ")]
head, middle = chain_flops[0], chain_flops[len(chain_flops) // 2]
far_head = list(lines)
far_head[head] = " ".join(["flop", lines[middle].split()[1]] + lines[head].split()[2:])
far_head[middle] = " ".join(["flop", lines[head].split()[1]] + lines[middle].split()[2:])
open(sys.argv[2] + "/far_head_chains.txt", "w").write("\n".join(far_head) + "\n")
EOF2
mkdir "$work/views"
ln -s "$views"/* "$work/views/"
rm "$work/views/pinega_bsu.lef"
python3 - "$views" "$work/views" << 'EOF2' || { echo "NEGATIVES FAIL could not write the bad LEF"; exit 1; }
import re, sys
rows = [line.split("\t") for line in open(sys.argv[1] + "/pin_order.tsv") if not line.startswith("#")]
first, second = [row[2] for row in rows if row[0] == "west" and row[3] == "M4"][:2]
lef = open(sys.argv[1] + "/pinega_bsu.lef").read()
ports = {}
for pin in (first, second):
    match = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", lef, re.M | re.S)
    port = re.search(r"^    PORT\n.*?^    END\n", match.group(1), re.M | re.S)
    ports[pin] = (match.start(1) + port.start(), match.start(1) + port.end())
(a_start, a_end), (b_start, b_end) = sorted(ports.values())
lef = lef[:a_start] + lef[b_start:b_end] + lef[a_end:b_start] + lef[a_start:a_end] + lef[b_end:]
open(sys.argv[2] + "/pinega_bsu.lef", "w").write(lef)
print(f"negatives: swapped the LEF shapes of {first} and {second}")
EOF2
placed=$(dirname "$database")/3_3_place_gp.odb
[ -f "$placed" ] || { echo "NEGATIVES FAIL no $placed"; exit 1; }
cat > "$work/moved_register.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set moved ""
foreach inst [\$block getInsts] {
  if {[string match {u_dft_v.stage2_re*} [\$inst getName]]} {
    lassign [\$inst getLocation] x y
    set shift [expr {40 * \$dbu}]
    if {\$y > 135 * \$dbu} { set shift [expr {-\$shift}] }
    set status [\$inst getPlacementStatus]
    \$inst setPlacementStatus PLACED
    \$inst setLocation \$x [expr {\$y + \$shift}]
    \$inst setPlacementStatus \$status
    set moved [\$inst getName]
    break
  }
}
if {\$moved eq ""} { error "no DFT register to move" }
puts "negatives: moved \$moved"
write_db $work/moved_register.odb
EOF
cat > "$work/moved_sram.tcl" << EOF
read_db $placed
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {\$x + 5 * \$dbu}] \$y
    \$inst setPlacementStatus FIRM
    puts "negatives: moved [\$inst getName]"
    break
  }
}
write_db $work/moved_sram.odb
EOF
cat > "$work/padded.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set core [\$block getCoreArea]
set x [\$core xMin]
set y [\$core yMin]
proc add {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster \$master] \$name]
  \$inst setLocation \$x \$y
  \$inst setPlacementStatus PLACED
  return \$inst
}
for {set index 0} {\$index < 3100} {incr index} {
  add BUFx2_ASAP7_75t_R holdpad_\$index \$x \$y
}
for {set index 0} {\$index < 1900} {incr index} {
  add BUFx4_ASAP7_75t_L clkbal_pad_\$index \$x \$y
}
set port_net [[\$block findBTerm clk] getNet]
set loads [\$port_net getITerms]
set source \$port_net
for {set index 0} {\$index < 12} {incr index} {
  set buffer [add BUFx4_ASAP7_75t_L clkpad_\$index \$x \$y]
  set net [odb::dbNet_create \$block clkpad_net_\$index]
  \$net setSigType CLOCK
  [\$buffer findITerm A] connect \$source
  [\$buffer findITerm Y] connect \$net
  set source \$net
}
foreach iterm \$loads {
  \$iterm disconnect
  \$iterm connect \$source
}
global_connect
puts "negatives: padded the database with hold, balancing and clock port buffers"
write_db $work/padded.odb
EOF
cp "$definition" "$work/padded_chains.txt"
for script in moved_register moved_sram padded; do
  timeout 600 openroad -no_init -no_splash -exit "$work/$script.tcl" >> "$work/bad_databases.log" 2>&1 \
    || { tail -5 "$work/bad_databases.log"; echo "NEGATIVES FAIL could not write $script.odb"; exit 1; }
done
grep "^negatives:" "$work/bad_databases.log"

# Each check on its bad input: it must fail, and say why in the named words.
missed=()
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "NEGATIVES: $name PASSED on its bad input"
    missed+=("$name")
  elif ! grep -qE "$pattern" "$work/$name.log"; then
    echo "NEGATIVES: $name failed on its bad input, but not with '$pattern'"
    missed+=("$name")
  else
    echo "NEGATIVES: $name refused its bad input:"
    grep -E "$pattern" "$work/$name.log" | head -2 | cut -c1-160 | sed 's/^/    /'
  fi
}
expect_failure reset-x "RESET-X FAIL" scripts/reset_x.sh +skip_reset
mkdir -p "$work/async_reset_sync"
cat > "$work/async_reset_sync/bsu_reset_sync.sv" << 'EOF'
module bsu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);
  logic first_flop;
  logic second_flop;
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_flop <= 1'b0;
      second_flop <= 1'b0;
    end else begin
      first_flop <= 1'b1;
      second_flop <= first_flop;
    end
  end
  assign reset_out_n = second_flop;
endmodule
EOF
async_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed "s#rtl/bsu_reset_sync.sv#$work/async_reset_sync/bsu_reset_sync.sv#")
expect_failure reset-sync "RESET-SYNC FAIL u_reset_sync.reset_out_n went to 0 at .*, not at a rising edge of clk" \
  env RESET_SYNC_RTL="$async_rtl" RESET_SYNC_BUILD="$work/reset_sync" scripts/reset_sync.sh
expect_failure scan-shift "SCAN-SHIFT FAIL" \
  env SCAN_SHIFT_BUILD="$work/scan_shift" scripts/scan_shift.sh "$database" "$work/swapped_chains.txt"
expect_failure check-slices "FAIL: u_dft_v.stage2_re" \
  env SLICES_DB="$work/moved_register.odb" timeout 900 openroad -no_init -no_splash -exit scripts/check_slices.tcl
expect_failure check-targets "^FAIL +scan chains" \
  make --no-print-directory check-targets TARGETS_DB="$database" TARGETS_CHAINS="$work/fifteen_chains.txt"
expect_failure scan-port-links "^FAIL +scan port links" \
  make --no-print-directory check-targets TARGETS_DB="$database" TARGETS_CHAINS="$work/far_head_chains.txt"
expect_failure cell-targets "^FAIL +cells " \
  make --no-print-directory check-targets TARGETS_DB="$work/padded.odb" TARGETS_CHAINS="$work/padded_chains.txt"
for pattern in "^FAIL +hold buffers" "^FAIL +tree cells" "^FAIL +clock clk insertion"; do
  if grep -qE "$pattern" "$work/cell-targets.log"; then
    grep -E "$pattern" "$work/cell-targets.log" | head -1 | cut -c1-160 | sed 's/^/    /'
  else
    echo "NEGATIVES: cell-targets did not say '$pattern'"
    missed+=("cell-targets")
  fi
done
expect_failure check-floorplan "FLOORPLAN CHECK FAILED" \
  make --no-print-directory check-floorplan FLOORPLAN_CHECK_DB="$work/moved_sram.odb"
expect_failure check-views "FAULT LEF: along the west edge" python3 scripts/check_views.py "$work/views"
printf 'arrival clk {g_lane\\[0\\].u_lane.u_sram.u_ram} sram {sram x} 190.0\n' > "$work/cut_session.txt"
expect_failure sram-lead "SRAM-LEAD FAIL .*does not end its session" python3 scripts/sram_lead.py "$work/cut_session.txt"
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/bad_power.tsv"
printf 'u_a\tINVx2_ASAP7_75t_R\t1e-4\t1e-4\t1e-6\t2.01e-4\n' >> "$work/bad_power.tsv"
printf 'hold1\tBUFx2_ASAP7_75t_R\t1e-4\tn/a\t1e-6\t1e-4\n' >> "$work/bad_power.tsv"
printf 'u_b\tINVx2_ASAP7_75t_R\t1e-4\t1e-4\t1e-6\t2.01e-4\n' >> "$work/bad_power.tsv"
echo '{"figures": {"power_mw": 1.0}}' > "$work/bad_power.json"
expect_failure power-groups "POWER-GROUPS FAIL .*bad_power.tsv:3: a power that is not a number" \
  python3 scripts/power_groups.py "$work/bad_power.tsv" "$work/bad_power.json" signoff/pinega_bsu.toml

if [ ${#missed[@]} -gt 0 ]; then
  echo "NEGATIVES FAIL not refused: ${missed[*]}"
  exit 1
fi
echo "NEGATIVES PASS: every check refused its bad input"
