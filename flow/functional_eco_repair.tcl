# Functional ECO, repair stage
# Times the routed ECO block on its extracted wires and repairs hold, slew and capacitance on the nets that the
# ECO's new cells drive. Every other net and every start cell is dont_touch, so the repair can only buffer and size
# the ECO's own logic. New cells are placed as in the patch stage, and their nets are listed for the route.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] functional_eco_place.tcl]
load_design [file tail $::env(ECO_REPAIR_IN)] eco.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Parasitics, extracted in a session of their own (see flow/eco.tcl)
set spef $results/[file rootname [file tail $::env(ECO_REPAIR_IN)]].spef
set script $::env(OBJECTS_DIR)/eco_extract.tcl
set file [open $script w]
puts $file [list read_db $::env(ECO_REPAIR_IN)]
puts $file "define_process_corner -ext_model_index 0 X"
puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $file [list write_spef $spef]
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc repair_report {when} {
  puts "eco repair $when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
repair_report before

set new_cells {}
set known [open $::env(ECO_NEW_CELLS)]
while {[gets $known line] >= 0} {
  # The names hold backslashes, so the line is split, not read as a list.
  dict set new_cells [lindex [split $line " "] 0] 1
}
close $known
set found 0
foreach name [dict keys $new_cells] {
  if {[$block findInst $name] ne "NULL"} {
    incr found
  }
}
if {$found != [dict size $new_cells]} {
  error "eco repair: only $found of the [dict size $new_cells] new cells are in the database"
}
set before {}
set touched {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
# Only the ECO's own nets may change: those that a new cell drives. Nets of start cells that the ECO gave a
# load (scan enables, clock leaves, register outputs) keep their drivers' repair, since a buffer there would
# have to go before a dont_touch start cell.
set open_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}

# A hold buffer goes before a load pin, which dont_touch on the load's cell forbids, so the start cells on
# the ECO's nets are let go. The check below stops the stage if the repair resized one.
foreach name [dict keys $open_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $new_cells [$inst getName]] && [$inst isDoNotTouch] && [lsearch -exact $touched $inst] >= 0} {
      $inst setDoNotTouch 0
    }
  }
}
puts "eco repair: [dict size $open_nets] nets and [dict size $new_cells] cells open to the repair"

if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
  error "eco repair: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_vt_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
foreach object $touched {
  $object setDoNotTouch 0
}

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco repair: [llength $changed] new or resized cells"
foreach inst $changed {
  if {[dict exists $before [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    error "eco repair: the repair resized the start cell [$inst getName]"
  }
}

set listed [open $results/eco_repair_nets.txt w]
set dropped {}
if {[llength $changed]} {
  set dropped [eco_legalize $block $changed ECO_FILL_R_]
  global_connect
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name [lsort [dict keys $nets]] {
    set wire [[dict get $nets $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $listed $name
  }
}
close $listed

set listed [open $results/eco_repair_cells.txt w]
foreach inst $changed {
  puts $listed "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $dropped {
  puts $listed "$name removed"
}
close $listed

write_db $results/eco_3_repair.odb
