# Routed-block ECO
# Reads the routed block with its fill cells (5_3_fillcell.odb), extracts it, and mends the setup, hold and
# slew misses that detailed routing left: repair on the extracted wires, then only new and resized cells are
# legalized, and their nets, or with ECO_ROUTE = all the whole block, are routed again. Writes 5_4_eco.odb,
# which becomes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Parasitics of the routed wires, read for each corner: one read for all corners left the fast corner's
# hold a few ps off. The database is extracted in an OpenROAD session of its own. Extraction rewrites every
# wire in its database as one ordered path and drops the router's patches, and the router reads such paths
# back with vias missing, so each routed net looks open at its pins: in run 08 the ECO route then found
# 954,047 violations at 30 % of its first pass and took up the whole block.
proc read_extracted {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file [list read_db $odb]
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $spef]
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before

# Constraints against the built tree, as after the tree (flow/clock_tree.tcl)
# They are read after the parasitics, because at_mean_arrival picks the reference register of every port
# budget on the timing of the moment. Read before them, on wires without parasitics, release 1.0 counted
# the ports from u_selector.square_mag_diff[3], which on the extracted wires is 10.4 ps ahead of the mean
# at FF and 17.3 ps at SS: in_valid's hold read +8.6 ps here and +18.7 ps at sign-off, so the repair
# buffered it, and its setup read 17.8 ps better than sign-off's.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_report {when} {
  puts "eco $when:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before"

# Cells as routed: name and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Design rules first, then setup, then hold, each with a small margin: these are the routed wires. A cell is
# only swapped for one of the same footprint, so that no resized cell grows into its locked neighbours (two
# flops sized up by the repair overlapped theirs in the first trial); longer wires get buffers. Nor does
# setup repair swap threshold voltages: the RVT twin of an LVT SDFHx2 is wider on the rows than the
# footprint says, and two such swaps overlapped their neighbours in the second trial.
# The stage takes the platform's dont-use list as every other stage does. Without one, release 1.0's hold
# repair took HB4xp67, the kit's slowest hold cell (about 109 ps at SS), for every fix, and one that the
# in_valid trunk needed for a few ps cost it 25 ps of setup at sign-off.
if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
  error "eco: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
set ::env(MATCH_CELL_FOOTPRINT) 1
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -skip_vt_swap \
  -verbose
# Hold buffers keep the setup margin too: with none, release 1.0's took the in_valid clock-gate enables to
# 0.0 ps of setup before the whole-block route.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -match_cell_footprint -verbose

# Changed cells
set changed {}
set is_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set is_changed $name 1
  }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only the changed cells: the others are locked where they stand. Should that leave the placement
# illegal, all cells are legalized, which moves few of them.
set placed_at {}
foreach inst [$block getInsts] {
  dict set placed_at [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$legal} {
  set legal [expr {![catch {check_placement -verbose} message]}]
}
if {!$legal} {
  puts "eco: legalizing the changed cells alone failed ($message); legalizing all cells"
  detailed_placement
  check_placement -verbose
}

# Cells that moved have their nets routed again too.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_changed $name] || ![dict exists $placed_at $name]} continue
  if {[dict get $placed_at $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
    dict set is_changed $name 1
    incr moved
  }
}
puts "eco: $moved unchanged cells moved by legalization"

# The nets of changed cells are routed again from scratch.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
proc take_up_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
take_up_wires [dict values $rerouted]
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental

# Whole-block route
# With ECO_ROUTE = all every signal wire is taken up and the block is routed again on its guides, the
# changed nets on their new ones. Keeping the other wires made the router hold them in every worker (26.4 GB
# at 20 % of its first pass on run 09's block, growing by about 7 GB a tenth); from guides alone it needs
# what the first detailed route needed.
if {[llength $changed] == 0} {
  puts "eco: nothing changed, so the wires stay as routed"
} elseif {$::env(ECO_ROUTE) eq "all"} {
  set signal_nets [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}
  }]
  take_up_wires $signal_nets
  puts "eco: every signal wire taken up, [llength $signal_nets] nets to route on their guides"
} elseif {$::env(ECO_ROUTE) ne "changed"} {
  error "eco: ECO_ROUTE is '$::env(ECO_ROUTE)', not all or changed"
}

set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router keeps every net that still has its wires and routes only the others, on their guides.
# It can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch. The wires
# of the nets named in the log are then taken up too and the route is run again, three times at most.
# Should the log name no pin, every signal wire is taken up and the block is routed again on its guides.
proc pin_net {block pin} {
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  if {$owner eq "PIN"} {
    set bterm [$block findBTerm $term]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list \\ {}] $owner]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $term]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set retries 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$droute_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {![string match *DRT-1231* "$message $route_log"] || [incr retries] > 3} {
    error $message
  }
  set stuck {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set net [pin_net $block $pin]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set stuck [$net getName] $net
    }
  }
  if {[dict size $stuck] == 0} {
    puts "eco: detailed route stopped ($message); routing every signal net again on its guides"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set stuck [$net getName] $net
      }
    }
  } else {
    puts "eco: detailed route stopped ($message); routing [dict size $stuck] more nets again: [dict keys $stuck]"
  }
  take_up_wires [dict values $stuck]
}
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

# Fill, supplies, and the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

read_extracted $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco_after
eco_report "after"
if {$violations > 0} {
  error "eco: $violations router violations after the ECO route"
}
