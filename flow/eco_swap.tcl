# Threshold-voltage swap ECO
# Reads the routed block after the routed-block ECO (5_4_eco.odb) and mends the last setup misses by giving
# cells on the failing paths the faster threshold voltage of the same cell (RVT to LVT, LVT to SLVT). Each
# twin is checked in the database to have the same size, the same pin shapes and the same obstructions
# apart from the threshold-voltage layers, so no wire moves and the block is not routed again. Writes
# 5_5_swap.odb, which becomes 5_route.odb.
#
# Timing is read one corner and one mode per OpenROAD session, as sign-off reads it. In run 12 the routed-
# block ECO's hold repair left a 109 ps hold cell on the in_valid input, whose hold sign-off reads at
# +63.5 ps at FF on the final wires, and sign-off then missed setup on that input by 25.1 ps. Each round:
#   1. the slow corner in mode func lists the setup endpoints below SWAP_SETUP_MARGIN and the cells on
#      their worst paths (clock tree cells are never swapped);
#   2. each cell with a faster twin is swapped for a trial, and the slow, typical and fast corners in modes
#      func and shift read the hold slack through it; a cell whose hold slack falls below SWAP_HOLD_MARGIN
#      in any of them keeps its master and is not tried again.
# Rounds end when setup is met, no cell is left to try, or after SWAP_ROUNDS.

set swap_script [info script]

# Timing session
# SWAP_SESSION is corner:mode; the swaps so far (instance, master per line) are applied before timing.
proc swap_session {} {
  lassign [split $::env(SWAP_SESSION) :] corner mode
  switch $corner {
    slow { set libs $::env(SLOW_LIB_FILES) }
    fast { set libs $::env(FAST_LIB_FILES) }
    typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib] }
    default { error "swap: unknown corner $corner" }
  }
  suppress_message STA 1212
  foreach lib $libs { read_liberty $lib }
  read_db $::env(SWAP_DB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach {name master} [read_pairs $::env(SWAP_SWAPS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "swap: no instance $name" }
    $inst swapMaster [$db findMaster $master]
  }
  read_spef $::env(SWAP_SPEF)
  set ::clock_tree_built 1
  read_sdc [file dirname $::env(FUNC_SDC_FILE)]/$mode.sdc
  set_propagated_clock [all_clocks]

  set out [open $::env(SWAP_RESULT) w]
  puts $out "wns_max [sta::worst_slack -max]"
  puts $out "wns_min [sta::worst_slack -min]"
  if {$::env(SWAP_TASK) eq "setup"} {
    # Cells on the worst path to each endpoint below the margin, with their delay on it
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(SWAP_SETUP_MARGIN)]
    foreach path_end $ends {
      puts $out "end [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port]} { set previous $arrival; continue }
        if {[sta::pin_direction $pin] eq "output" && $previous ne ""} {
          set inst [$pin instance]
          puts $out "cell [get_full_name $inst] [expr {$arrival - $previous}]"
        }
        set previous $arrival
      }
    }
  } else {
    # Hold slack through each trial cell's outputs
    foreach name [read_pairs $::env(SWAP_TRIALS)] {
      set worst ""
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq "" } continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst ne ""} { puts $out "hold $name $worst" }
    }
  }
  close $out
}

proc read_pairs {file} {
  set handle [open $file]
  set words [string trim [read $handle]]
  close $handle
  return $words
}

if {[info exists ::env(SWAP_SESSION)]} {
  swap_session
  return
}

# Main session
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_4_eco.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set work $::env(OBJECTS_DIR)/swap
file mkdir $work

# Parasitics, in a session of their own as in the routed-block ECO (extraction rewrites the wires)
set spef $::env(RESULTS_DIR)/5_5_swap.spef
set extract $work/extract.tcl
set file [open $extract w]
puts $file [list read_db $::env(RESULTS_DIR)/5_4_eco.odb]
puts $file "define_process_corner -ext_model_index 0 X"
puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $file [list write_spef $spef]
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract >@ stdout 2>@ stderr

# Faster twins: same cell, next threshold voltage, the same size, pins and obstructions
proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[regexp {VT[NP]$} $layer]} continue
    lappend obstructions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shape [lsort $obstructions]
}
set faster_vt {R L L SL}
proc faster_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} { return "" }
  if {![dict exists $::faster_vt $vt]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $::faster_vt $vt]]
  if {$twin eq "NULL" || [master_shape $twin] ne [master_shape $master]} { return "" }
  return [$twin getName]
}

# Clock tree cells (buffers and gates that drive a clock net) are never swapped: their delay is the skew
# that the tree was balanced to. Registers may be, since only their clock-to-output changes.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc write_pairs {file pairs} {
  set handle [open $file w]
  foreach {a b} $pairs { puts $handle "$a $b" }
  close $handle
}

# Runs the sessions side by side and returns their results, one list of lines per session
proc run_sessions {sessions swaps trials} {
  global work spef swap_script
  write_pairs $work/swaps.txt $swaps
  set handle [open $work/trials.txt w]
  foreach name $trials { puts $handle $name }
  close $handle
  set threads [expr {max(1, $::env(NUM_CORES) / [llength $sessions])}]
  set commands {}
  foreach session $sessions {
    lassign $session corner mode task
    set tag $corner-$mode-$task
    file delete $work/$tag.txt
    lappend commands [join [list env SWAP_SESSION=$corner:$mode SWAP_TASK=$task \
      SWAP_DB=$::env(RESULTS_DIR)/5_4_eco.odb SWAP_SPEF=$spef SWAP_SWAPS=$work/swaps.txt \
      SWAP_TRIALS=$work/trials.txt SWAP_RESULT=$work/$tag.txt \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $threads $swap_script] " "]
  }
  set script ""
  foreach command $commands session $sessions {
    lassign $session corner mode task
    append script "$command > $work/$corner-$mode-$task.log 2>&1 &\n"
  }
  append script "wait\n"
  exec sh -c $script
  set results {}
  foreach session $sessions {
    lassign $session corner mode task
    set tag $corner-$mode-$task
    if {![file exists $work/$tag.txt]} { error "swap: session $tag wrote no result (see $work/$tag.log)" }
    set lines [split [string trim [read_file $work/$tag.txt]] "\n"]
    if {![string match wns_max* [lindex $lines 0]] || ![string match wns_min* [lindex $lines 1]]} {
      error "swap: session $tag wrote an incomplete result (see $work/$tag.log)"
    }
    dict set results $tag $lines
  }
  return $results
}
proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

set setup_session {{slow func setup}}
set hold_sessions {}
foreach corner {slow typical fast} {
  foreach mode {func shift} { lappend hold_sessions [list $corner $mode hold] }
}

set swaps {}
set refused {}
set first_report ""
for {set round 1} {$round <= $::env(SWAP_ROUNDS)} {incr round} {
  set result [dict get [run_sessions $setup_session $swaps {}] slow-func-setup]
  set ends 0
  set cells {}
  foreach line $result {
    switch [lindex $line 0] {
      wns_max { set wns [lindex $line 1] }
      end { incr ends }
      cell { dict incr cells [lindex $line 1] }
    }
  }
  puts [format "swap round %d: setup worst slack %.2f ps, %d endpoints below the %s ps margin" $round $wns \
    $ends $::env(SWAP_SETUP_MARGIN)]
  if {$round == 1} { set first_report $wns }
  if {$ends == 0} break

  # Trial swaps
  set trials {}
  foreach name [dict keys $cells] {
    if {[dict exists $refused $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [drives_clock $inst] || [[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    if {[dict exists $swaps $name]} { set master [$db findMaster [dict get $swaps $name]] }
    set twin [faster_twin $master]
    if {$twin eq ""} continue
    dict set trials $name $twin
  }
  if {[dict size $trials] == 0} {
    puts "swap round $round: no cell on the failing paths has a faster twin left"
    break
  }
  set holds [run_sessions $hold_sessions [dict merge $swaps $trials] [dict keys $trials]]
  dict for {tag lines} $holds {
    foreach line $lines {
      if {[lindex $line 0] ne "hold"} continue
      lassign $line - name slack
      if {$slack < $::env(SWAP_HOLD_MARGIN)} {
        dict set refused $name "$tag [format %.2f $slack]"
        dict unset trials $name
      }
    }
  }
  puts "swap round $round: [dict size $trials] cells swapped, [dict size $refused] refused so far for hold"
  if {[dict size $trials] == 0} break
  set swaps [dict merge $swaps $trials]
}

# Final timing with every swap, each corner and mode alone
set final [run_sessions [concat {{slow func setup} {slow shift setup}} $hold_sessions] $swaps {}]
dict for {tag lines} $final {
  foreach line $lines {
    if {[lindex $line 0] in {wns_max wns_min}} { puts [format "swap after, %-18s %s %.2f" $tag {*}$line] }
  }
}

# Apply to the database
foreach {name master} $swaps {
  [$block findInst $name] swapMaster [$db findMaster $master]
}
foreach {name why} $refused { puts "swap: $name kept its master (hold $why ps in the trial)" }
foreach {name master} $swaps { puts "swap: $name to $master" }
puts [format "swap: %d cells to a faster threshold voltage; setup worst slack before %.2f ps" \
  [dict size $swaps] $first_report]
write_db $::env(RESULTS_DIR)/5_5_swap.odb
