# Functional ECO, final stage
# Checks the routed ECO block and writes it under the flow's final names, from which the GDS and the hand-off
# views are made as for release 1.1.

read_db $::env(ECO_FINAL_IN)
set block [ord::get_db_block]
global_connect
check_placement -verbose

# Every signal net with more than one pin has wires
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "eco final: [llength $open] nets have no wires: [lrange $open 0 19]"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
