# Clock tree setup

# Clock wires
# The platform estimates clock wires at the resistance of a thin layer. The tree is routed on M4 and up, so
# it is sized against the wire of CTS_CLOCK_WIRE_LAYER instead.
set_wire_rc -clock -layer $::env(CTS_CLOCK_WIRE_LAYER)

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks the SRAMs far from the lane registers
# that talk to them. The pins are taken off the clock here and hung on the register tree in cts.tcl.
set block [ord::get_db_block]
set ::detached_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/clk is not connected"
  }
  lappend ::detached_sram_clocks [list $inst [$net getName]]
  $clock_pin disconnect
}
puts "cts: [llength $::detached_sram_clocks] SRAM clock pins detached"
