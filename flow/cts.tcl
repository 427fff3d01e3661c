# After the clock tree: SRAM clocks, constraints against the tree, timing repair

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Leaf nets of a tree
# Walks down from a clock net through the tree's buffers and returns the nets that clock cells of the given
# master pattern directly. Inverters and clock gates end the walk, since an SRAM must see neither an
# inverted nor a gated clock.
proc clock_leaf_nets {root pattern} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $pattern $master]} {
        incr sinks
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clock pins onto the register tree
# Each SRAM takes the nearest net of the tree that clocks clock gates, the level from which its lane
# registers are clocked through their gates. It is then clocked about one gate and one branch ahead of
# them, which lowers the hold repair at its inputs (50 ps at every corner) and costs setup only on paths
# with several hundred ps to spare. Where no gate is clocked, the nearest register leaf serves.
if {![info exists ::detached_sram_clocks] || ![llength $::detached_sram_clocks]} {
  error "cts: no detached SRAM clock pins; cts_setup.tcl must run before the tree"
}
foreach entry $::detached_sram_clocks {
  lassign $entry sram root_name
  set root [$block findNet $root_name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set leaves [clock_leaf_nets $root {^ICG}]
  if {![llength $leaves]} {
    set leaves [clock_leaf_nets $root {^(SDF|DFF|ASYNC_DFF)}]
  }

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no buffered leaf of $root_name for [$sram getName]"
  }
  $clock_pin connect $best
  puts [format "cts: %s/clk on %s, %.1f um from its buffer" [$sram getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again now
# that the tree exists. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Timing repair
# scan_en was held constant until now, so it gets its buffer tree here.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
