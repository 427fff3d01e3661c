# Pinega-BSU synthesis: the stock script with our own ABC script

# ABC script
# The stock speed script rebuilds the whole block five times within the depth of its deepest cone, and
# maps every cone against the one required time of the slowest. ABC has no wires, derate or flop overheads,
# so the DFT's prefix adders came back as carry ripples. Ours maps the logic once, with choices.
set flow_abc_script [file join [file dirname [file normalize [info script]]] abc.script]
if {![file readable $flow_abc_script]} {
  error "synth: ABC script $flow_abc_script not found"
}

proc use_flow_abc_script {name1 name2 op} {
  set ::abc_script $::flow_abc_script
}
trace add variable ::abc_script write use_flow_abc_script

source $::env(SCRIPTS_DIR)/synth.tcl

if {![info exists ::abc_args] || [lsearch -exact $::abc_args $flow_abc_script] < 0} {
  error "synth: ABC did not run with $flow_abc_script"
}
