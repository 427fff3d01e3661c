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

# Branch balancing
# The tree builder balances each gated branch well inside (5 to 20 ps) but places the branches' clock gates
# as sinks of one coarse tree: on the first tree of commit b2d7add the mean clock arrival of the 74 gated
# branches ranged from 429 to 572 ps at SS, and the ungated leaves from 461 to 576 ps. Scan links and
# datapaths between branches then pay that spread in hold buffers. A branch is the registers behind one
# clock gate, or for ungated registers the registers on one leaf buffer. Each branch whose mean arrival lies
# more than the tolerance below the latest branch gets buffers in front of its gate's or leaf buffer's clock
# input, as many as its shortfall asks for, and the arrivals are measured again, until every branch is
# within the tolerance. A gate that clocks other gates is not delayed as a whole, since that would delay
# the gates below it too: its own registers are delayed at their leaf buffers. The target is the latest
# register branch as the tree builder left it. Each SRAM keeps a lead of 100 ps on it, about the one gate and
# one branch that it was hung ahead of its lane registers; without it the balanced capture registers missed
# hold from the SRAM outputs by 119 ps.
set ::balance_cell BUFx4_ASAP7_75t_L
set ::balance_tolerance 12.0
set ::balance_rounds 6
set ::balance_step 25.0
set ::balance_first_extra 13.0
set ::balance_sram_lead 100.0

proc clock_pin_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc cell_clock_input {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin name] in {A CLK}} {
      return $pin
    }
  }
  error "cts: no clock input on [get_full_name $cell]"
}

# Clock gates whose gated clock reaches another clock gate: delaying such a gate would delay the gates
# below it as well.
proc nesting_gates {} {
  set nesting {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pending [get_pins -of_objects $cell -filter "direction == output"]
    set found 0
    while {[llength $pending] && !$found} {
      set out [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set net [get_nets -quiet -of_objects $out]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[string match ICG* $master]} {
          set found 1
          break
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend pending [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
    }
    if {$found} {
      dict set nesting [get_full_name $cell] 1
    }
  }
  return $nesting
}

# The pin in front of which a register's branch is delayed: the clock input of the nearest clock gate
# above it, or, with no gate above it or a gate that clocks other gates, of the buffer that drives its
# clock pin.
proc branch_pin {clock_pin nesting} {
  set leaf_driver [clock_pin_driver $clock_pin]
  if {$leaf_driver eq ""} {
    return ""
  }
  set driver $leaf_driver
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      if {![dict exists $nesting [get_full_name $cell]] || $driver eq $leaf_driver} {
        return [cell_clock_input $cell]
      }
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set driver [clock_pin_driver [cell_clock_input $cell]]
  }
  set cell [get_cells -of_objects $leaf_driver]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return ""
  }
  return [cell_clock_input $cell]
}

# Long leaves
# The tree builder clusters a sliced register column 24 flops at a time and leaves the remainder on one
# leaf buffer, spread along the whole column: in the routed run of 724da53 a leaf of u_dft_v's stage-7
# registers spanned y = 100.7 to 268.4 um, and 76 flop clock pins saw up to 165 ps of slew at TT, where
# sign-off allows 60. Each leaf whose registers span more than LEAF_SPAN is split: its registers are taken
# in order along the long side and cut into groups at most LEAF_GROUP_SPAN long. The group nearest the
# leaf buffer stays on it, and every other group gets a copy of that buffer at its centre, driven from the
# same net. Run 08 hung the groups one level below the leaf buffer instead, and those 604 registers were
# clocked up to 100 ps after the rest of their branch, most of the 172 ps of skew after routing.
set ::leaf_span 40.0
set ::leaf_group_span 25.0

# A group of remainder flops far from its leaf buffer got a buffer of its own in run 09 and sat at the end of
# its branch's longest wire, up to 65 ps after the branch's other leaves at global route. A group of at most
# LEAF_MERGE_SIZE flops now joins the sibling leaf whose nearest flop lies within LEAF_MERGE_REACH, if that
# leaf then drives at most LEAF_MERGE_LOADS flops.
set ::leaf_merge_size 12
set ::leaf_merge_reach 20.0
set ::leaf_merge_loads 32

# The clock gate above a leaf buffer, or "" for the root
proc leaf_gate {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set inst [net_driver [$input getNet]]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
  }
  return ""
}

proc split_long_leaves {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  set buffers 0
  set merged 0
  set leaves {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net ne ""} {
      dict set leaves [get_full_name $net] $net
    }
  }
  dict for {name net} $leaves {
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    # Only registers are regrouped. A clock gate or a buffer on the same net stays on it, since the net may be
    # a level above the leaves: in a trial a gate went with a far group, and its branch with it.
    set sinks {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= $::leaf_span} continue

    set axis [expr {$dy >= $dx ? 1 : 0}]
    set sinks [lsort -real -index $axis $sinks]
    set groups {}
    set group {}
    foreach sink $sinks {
      if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $::leaf_group_span} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group

    # Sibling leaves: the other leaves below the same clock gate, or below none
    set gate [leaf_gate $driver]
    set siblings {}
    dict for {other_name other_net} $leaves {
      if {$other_name eq $name} continue
      set other_driver [net_driver [sta::sta_to_db_net $other_net]]
      if {$other_driver eq "" || ![string match BUF* [[$other_driver getMaster] getName]]} continue
      if {[leaf_gate $other_driver] ne $gate} continue
      set pure 1
      foreach iterm [[sta::sta_to_db_net $other_net] getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
          set pure 0
        }
      }
      if {!$pure} continue
      lappend siblings [sta::sta_to_db_net $other_net]
    }

    # The leaf buffer keeps the group nearest to it.
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {double([lindex [list $driver_x $driver_y] $axis]) / $dbu}]
    set kept 0
    set best ""
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set along [lmap sink [lindex $groups $index] {lindex $sink $axis}]
      set centre [expr {[tcl::mathop::+ {*}$along] / [llength $along]}]
      if {$best eq "" || abs($centre - $driver_at) < $best} {
        set best [expr {abs($centre - $driver_at)}]
        set kept $index
      }
    }

    set index 0
    foreach group $groups {
      if {$index != $kept} {
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]

        # A small group joins a sibling leaf that reaches within LEAF_MERGE_REACH of it.
        set nearest ""
        set nearest_distance 0
        if {[llength $group] <= $::leaf_merge_size} {
          foreach sibling $siblings {
            set loads 0
            set distance ""
            foreach iterm [$sibling getITerms] {
              if {![$iterm isInputSignal]} continue
              incr loads
              lassign [[$iterm getInst] getLocation] x y
              set d [expr {abs(double($x) / $dbu - $cx) + abs(double($y) / $dbu - $cy)}]
              if {$distance eq "" || $d < $distance} {
                set distance $d
              }
            }
            if {$distance eq "" || $loads + [llength $group] > $::leaf_merge_loads} continue
            if {$nearest eq "" || $distance < $nearest_distance} {
              set nearest $sibling
              set nearest_distance $distance
            }
          }
        }
        if {$nearest ne "" && $nearest_distance <= $::leaf_merge_reach} {
          foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $nearest
          }
          incr merged
          incr index
          continue
        }

        set copy [odb::dbInst_create $block [$driver getMaster] "clkleaf_[incr ::leaf_copies]"]
        $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $copy setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block "clkleaf_net_$::leaf_copies"]
        $group_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm Y] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $group_net
        }
        incr buffers
      }
      incr index
    }

    # The leaf buffer moves to what it kept. The tree builder placed it for all of its registers, so after a
    # split it can stand far from the group that stays: in run 10 the buffer of
    # clknet_leaf_17_u_dft_v.stage5_clk was 50 um from its 11 flops, which saw 65 ps of clock slew at TT.
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $driver setLocation [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
      [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $driver setPlacementStatus PLACED

    puts [format "cts: leaf %s split: %d registers over %.0f um in %d groups" $name [llength $sinks] \
      [expr {max($dx, $dy)}] [llength $groups]]
    incr split
  }
  global_connect
  puts "cts: $split long leaves split, $merged groups joined to sibling leaves, $buffers buffers beside\
    their leaf buffers"
}
set ::leaf_copies 0

# Leaves inside a gated branch
# Below a clock gate whose registers fill a column of the block, the tree builder's leaf buffers sit at
# different wire lengths from their parent: in run 09 at global route the leaves of u_dft_v's stage-7 gate
# spread from 594 to 639 ps. Each leaf that lies more than the tolerance before its gate's target gets
# buffers in front of its leaf buffer, in rounds on global routes as for the branches.
set ::leaf_target_lead 20.0

proc balance_leaves {clock} {
  set leaves {}
  set pin_of {}
  set gate_of {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set driver [clock_pin_driver $pin]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set key [get_full_name $cell]
    if {![dict exists $gate_of $key]} {
      dict set gate_of $key [leaf_gate [sta::sta_to_db_inst $cell]]
      dict set pin_of $key [cell_clock_input $cell]
    }
    if {[dict get $gate_of $key] eq ""} continue
    dict lappend leaves $key $pin
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  set latest {}
  set gate_means {}
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set means {}
    dict for {key pins} $leaves {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      set mean [expr {$sum / [llength $pins]}]
      dict set means $key $mean
      set gate [dict get $gate_of $key]
      if {$round == 1} {
        dict lappend gate_means $gate $mean
      }
    }
    # Each gate's target is its latest leaf of the first round, at most LEAF_TARGET_LEAD after the mean of its
    # leaves, and is not chased afterwards. Without the cap one late leaf raised whole gates, and the branch
    # balancing then had to lift every other branch by up to 235 ps.
    if {$round == 1} {
      dict for {gate values} $gate_means {
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set latest $gate [expr {min([tcl::mathfunc::max {*}$values], $average + $::leaf_target_lead)}]
      }
    }
    set late {}
    set worst 0.0
    dict for {key mean} $means {
      set shortfall [expr {[dict get $latest [dict get $gate_of $key]] - $mean}]
      set worst [expr {max($worst, $shortfall)}]
      if {$shortfall > $::balance_tolerance} {
        lappend late $key $shortfall
      }
    }
    puts [format "cts: %s leaf balancing round %d: %d leaves below clock gates, %d early, worst %.1f ps" $clock \
      $round [dict size $leaves] [expr {[llength $late] / 2}] $worst]
    if {![llength $late] || $round == $::balance_rounds} break
    estimate_parasitics -placement
    global_route -start_incremental
    foreach {key shortfall} $late {
      set count [expr {max(1, int(($shortfall - $::balance_first_extra) / $::balance_step + 0.5))}]
      set pin [dict get $pin_of $key]
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      for {set i 0} {$i < $count} {incr i} {
        incr inserted
        insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location $location \
          -buffer_name clkbal_${clock}_ -net_name clkbal_${clock}_net_
      }
    }
    global_route -end_incremental -allow_congestion
  }
  puts "cts: $clock: $inserted leaf balancing buffers"
}

proc balance_clock_branches {clock} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Branches: the pin to delay, the clock pins whose mean arrival it sets, and the lead on the latest
  # register branch that it aims for
  set branches {}
  set pin_of {}
  set lead_of {}
  set leaf_branch {}
  set nesting [nesting_gates]
  puts "cts: [dict size $nesting] clock gates clock other gates"
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set key [get_full_name $pin]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    # all_registers counts the clock gates too. A gate is no register of the leaf that clocks it: as one, it
    # made that leaf early and had it delayed, with every gate behind it (run 09's trials, 230 ps over).
    if {[string match ICG* [$master getName]]} continue
    if {[$master isBlock]} {
      # An SRAM is its own branch and keeps its lead on the registers.
      dict set pin_of $key $pin
      dict set lead_of $key $::balance_sram_lead
      dict lappend branches $key $pin
      continue
    }
    set leaf [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaf_branch $leaf]} {
      dict set leaf_branch $leaf [branch_pin $pin $nesting]
    }
    set branch [dict get $leaf_branch $leaf]
    if {$branch eq ""} continue
    set key [get_full_name $branch]
    dict set pin_of $key $branch
    dict set lead_of $key 0.0
    dict lappend branches $key $pin
  }
  puts "cts: $clock has [dict size $branches] branches"
  set inserted 0
  set target ""
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set means {}
    dict for {key pins} $branches {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      dict set means $key [expr {$sum / [llength $pins]}]
    }
    # The target is the latest register branch of the first round. It stays put: a branch that overshoots
    # it is not chased.
    set values {}
    dict for {key mean} $means {
      if {[dict get $lead_of $key] == 0.0} {
        lappend values $mean
      }
    }
    set values [lsort -real $values]
    if {$target eq ""} {
      set target [lindex $values end]
    }
    puts [format "cts: %s balancing round %d: register branch means %.1f to %.1f ps, target %.1f ps" $clock \
      $round [lindex $values 0] [lindex $values end] $target]
    set late {}
    dict for {key mean} $means {
      set shortfall [expr {$target - [dict get $lead_of $key] - $mean}]
      if {$shortfall > $::balance_tolerance} {
        lappend late $key $shortfall
      }
    }
    if {![llength $late]} break
    if {$round == $::balance_rounds} {
      puts "cts: $clock: [expr {[llength $late] / 2}] branches still more than $::balance_tolerance ps early"
      break
    }
    # A chain of n buffers adds about n steps and the first buffer's extra: as many as the shortfall asks for.
    # The buffers go in on the placement estimate, since insert_buffer refuses to edit under global-route
    # parasitics (EST-0104), and the incremental global route then routes their nets.
    estimate_parasitics -placement
    global_route -start_incremental
    foreach {key shortfall} $late {
      set count [expr {max(1, int(($shortfall - $::balance_first_extra) / $::balance_step + 0.5))}]
      set pin [dict get $pin_of $key]
      set iterm [sta::sta_to_db_pin $pin]
      set box [[$iterm getInst] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        # Beside the SRAM's clock pin, which lies on its west edge
        set pin_box [$iterm getBBox]
        set location [list [expr {double([$pin_box xMin]) / $dbu - 1.0}] [expr {double([$pin_box yMin]) / $dbu}]]
      }
      for {set i 0} {$i < $count} {incr i} {
        incr inserted
        insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location $location \
          -buffer_name clkbal_${clock}_ -net_name clkbal_${clock}_net_
      }
    }
    global_route -end_incremental -allow_congestion
  }
  puts "cts: $clock: $inserted balancing buffers"
}

# Register leaves of their own
# A leaf net may clock registers and also clock gates or buffers of other branches. Delaying that leaf's
# buffer for its registers then delays those branches too: in a trial of this script a leaf that clocked
# one register and the capture and seed gates of lanes 2, 4 and 5 got ten balancing buffers, and 514
# registers behind those gates ended up to 230 ps late. The registers of such a net get a copy of its
# buffer, driven from the same net, and the gates and buffers stay where they are.
proc separate_register_leaves {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set separated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {![llength $registers] || !$others} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "clkleaf_[incr ::leaf_copies]"]
    $copy setLocation [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]
    $copy setPlacementStatus PLACED
    set register_net [odb::dbNet_create $block "clkleaf_net_$::leaf_copies"]
    $register_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $register_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $register_net
    }
    incr separated
  }
  global_connect
  puts "cts: $separated leaves that also clock gates or buffers gave their registers a buffer of their own"
}

# Register leaves
# The tree builder places a leaf buffer on its H-tree point, which can fall on an SRAM and be legalized
# far from its flops: in run 11 a leaf of lane 3 had its buffer 63 um from its 15 flops, in the channel
# between the SRAMs, and 12 of them saw 67.9 ps of clock slew at TT. Every buffer that clocks registers
# alone moves to their centroid when it stands more than 10 um from it.
set ::leaf_buffer_reach 10.0
proc place_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  set farthest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set xs {}
    set ys {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]]} {
        set registers 0
        break
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$registers || [llength $xs] == 0} continue
    set cx [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $cx) + abs($y - $cy)) / $dbu}]
    if {$distance <= $::leaf_buffer_reach} continue
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    set farthest [expr {max($farthest, $distance)}]
    incr moved
  }
  puts [format "cts: %d register leaf buffers moved to their flops, the farthest by %.1f um" $moved $farthest]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_long_leaves
separate_register_leaves
place_leaf_buffers

# Branches are balanced on global routes
# On the placement estimate the branch means of run 08 ended within 12 ps of each other, and 71 ps apart
# once routed, since the estimate takes every clock wire for M5 while the router puts each on its own
# layers with its own detours. On global routes of the same tree the branch means came within 7.5 ps
# (standard deviation) of the routed ones, against 13 ps on the placement estimate.
source [file join [file dirname $::env(POST_CTS_TCL)] route.tcl]
global_route -allow_congestion
balance_leaves clk
foreach clock {clk cfg_clk} {
  balance_clock_branches $clock
}
# Port budgets follow the balanced tree.
source $::env(FLOW_SDC_FILE)

# Timing repair
# scan_en was held constant until now, so it gets its buffer tree here. The repair works on global routes
# too: on the placement estimate the balanced branches spread again, and hold repair would buffer that.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
