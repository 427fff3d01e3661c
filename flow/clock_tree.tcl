# Clock tree stage: leaf drivers at their flops, a balanced tree above them, then balancing and repair

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {master} {
  regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [$master getName]
}

# Bounding box and its centre, of items that start with x and y in database units
proc spread {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  list $x0 $y0 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc halve {items {axis ""}} {
  lassign [spread $items] x0 y0 x1 y1
  if {$axis eq ""} {
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  }
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc longer_axis {items} {
  lassign [spread $items] x0 y0 x1 y1
  expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}
}

# Register groups
# The registers of one gate, or the ungated ones, are taken in scan chain order and cut into groups of at
# most CAP flops within SPAN um. A run of the chain that stays in one group shifts within one leaf driver,
# so its links need no hold repair. A trial that cut groups at count medians instead put 1,967 scan links
# between leaf drivers, 1,499 of them between copies of one gate.
proc chain_order {} {
  set next {}
  set has_previous {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} continue
    set driver [net_driver $scan_net]
    while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [is_register [$driver getMaster]]} {
      dict set next [$driver getName] $inst
      dict set has_previous [$inst getName] 1
    }
  }
  set order {}
  set position 0
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $has_previous [$inst getName]]} continue
    while {1} {
      dict set order [$inst getName] [incr position]
      if {![dict exists $next [$inst getName]]} break
      set inst [dict get $next [$inst getName]]
    }
  }
  return $order
}

proc cut_groups {items cap span} {
  set sorted {}
  foreach item $items {
    set name [[[lindex $item 2] getInst] getName]
    lappend sorted [list [expr {[dict exists $::chain_position $name] ? [dict get $::chain_position $name] : 0}] $item]
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $sorted] {
    set item [lindex $entry 1]
    if {[llength $group]} {
      lassign [spread [concat $group [list $item]]] x0 y0 x1 y1
      if {[llength $group] >= $cap || max($x1 - $x0, $y1 - $y0) > $span * $::dbu} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Driver sizes
# A driver takes the smallest size whose load limit (fF) covers its input pins and its net's wire, taken as
# 1.3 times the half perimeter at 0.2 fF/um.
set tree_buffers {BUFx4_ASAP7_75t_L 10 BUFx8_ASAP7_75t_L 22 BUFx12_ASAP7_75t_L 35 BUFx16f_ASAP7_75t_L 1e9}
set leaf_gates {ICGx2_ASAP7_75t_L 10 ICGx3_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L 1e9}

proc net_load {x y sinks} {
  lassign [spread [concat [list [list $x $y]] $sinks]] x0 y0 x1 y1
  set load [expr {1.3 * 0.2 * [um [expr {$x1 - $x0 + $y1 - $y0}]]}]
  foreach sink $sinks {
    set load [expr {$load + [lindex $sink 3]}]
  }
  return $load
}

proc pick_master {table load} {
  foreach {name limit} $table {
    if {$load <= $limit} {
      return [$::db findMaster $name]
    }
  }
}

proc input_cap {master pin_name} {
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  get_property [lindex [get_lib_pins -of_objects $cell -filter "name == $pin_name"] 0] capacitance
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A sink is {x y iterm cap}.
proc register_sink {iterm} {
  lassign [inst_centre [$iterm getInst]] x y
  list $x $y $iterm $::flop_cap
}

# Leaf drivers
# Each register group gets its own driver at its centroid: a copy of its clock gate, with the same enable
# and test enable, or for ungated registers a buffer. A gate keeps its own name for its first group. So
# every register sits one driver below the tree, and the branches are alike whatever the gate's size.
set leaf_flops $::env(CLOCK_LEAF_FLOPS)
set leaf_span $::env(CLOCK_LEAF_SPAN)
set flop_cap 0.6

proc drive_group {driver group net pin table {at {}}} {
  lassign [spread $group] - - - - x y
  if {[llength $at]} {
    lassign $at x y
  }
  foreach sink $group {
    move_to [lindex $sink 2] $net
  }
  set master [pick_master $table [net_load $x $y $group]]
  if {[$driver getMaster] ne $master} {
    $driver swapMaster $master
  }
  place_at $driver $x $y
  list $x $y [$driver findITerm $pin] [input_cap $master $pin]
}

proc build_leaves {clock port} {
  set leaves {}
  set srams {}
  set ungated {}
  set gates {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend srams $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[is_register $master]} {
      lappend ungated [register_sink $iterm]
    } else {
      error "clock tree: [$inst getName] ([$master getName]) on $port is neither register, clock gate nor SRAM"
    }
  }

  set gated 0
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![is_register [[$iterm getInst] getMaster]]} {
        error "clock tree: [[$iterm getInst] getName] behind [$gate getName] is no register"
      }
      lappend registers [register_sink $iterm]
    }
    incr gated [llength $registers]
    set index 0
    foreach group [cut_groups $registers $::leaf_flops $::leaf_span] {
      if {$index == 0} {
        set driver $gate
        set net $gated_net
      } else {
        set driver [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_leaf_$index"]
        set net [new_clock_net "[$gated_net getName]_leaf_$index"]
        [$driver findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$driver findITerm SE] connect [[$gate findITerm SE] getNet]
        [$driver findITerm GCLK] connect $net
        incr copies
      }
      lappend leaves [drive_group $driver $group $net CLK $::leaf_gates]
      incr index
    }
  }

  set buffers 0
  foreach group [cut_groups $ungated $::leaf_flops $::leaf_span] {
    set name "clkleaf_${clock}_$buffers"
    set driver [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_L] $name]
    set net [new_clock_net "${name}_net"]
    [$driver findITerm Y] connect $net
    lappend leaves [drive_group $driver $group $net A $::tree_buffers]
    incr buffers
  }
  puts "clock tree: $clock: $gated registers behind [llength $gates] clock gates, which now drive\
    [expr {[llength $gates] + $copies}] leaves ($copies copies); [llength $ungated] ungated registers on\
    $buffers leaf buffers; [llength $srams] SRAMs"
  list $leaves $srams
}

# Tree above the leaf drivers
# Each level cuts its sinks into four parts of equal count, first across the longer side and then each half
# across the other side, as in an H-tree, and a buffer at the centre of each part's bounding box drives it. Every leaf driver therefore sits
# the same number of buffers below the root, and the parts at one level span alike in a uniform region.
proc build_node {clock sinks level} {
  set children $sinks
  if {$level > 1} {
    set axis [longer_axis $sinks]
    set parts {}
    foreach half [halve $sinks $axis] {
      if {[llength $half] > 1} {
        lappend parts {*}[halve $half [expr {1 - $axis}]]
      } else {
        lappend parts $half
      }
    }
    set children {}
    foreach part $parts {
      if {[llength $part]} {
        lappend children [build_node $clock $part [expr {$level - 1}]]
      }
    }
  }
  lassign [spread $children] - - - - x y
  set name "clktree_${clock}_${level}_[incr ::tree_count]"
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_L] $name]
  set net [new_clock_net "${name}_net"]
  [$buffer findITerm Y] connect $net
  lappend ::tree_nets($clock,$level) [list $x $y $net]
  drive_group $buffer $children $net A $::tree_buffers
}

# Trunk
# From the port the clock runs straight into the core and then along the other axis to the root buffer,
# repeated every CLOCK_TRUNK_STEP um.
proc build_trunk {clock port root} {
  set bterm [$::block findBTerm $port]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $root rx ry
  set length [expr {abs($rx - $px) + abs($ry - $py)}]
  set step [expr {$::env(CLOCK_TRUNK_STEP) * $::dbu}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set sink $root
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    # A point at a distance along the path: first along y from the south or north edge, then along x
    set along [expr {round(double($length) * $index / $count) + ($index == 0 ? 2 * $::dbu : 0)}]
    if {$along <= abs($ry - $py)} {
      set x $px
      set y [expr {$py + ($ry >= $py ? $along : -$along)}]
    } else {
      set x [expr {$px + ($rx >= $px ? 1 : -1) * ($along - abs($ry - $py))}]
      set y $ry
    }
    set name "clktrunk_${clock}_$index"
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_L] $name]
    set net [new_clock_net "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sink [drive_group $buffer [list $sink] $net A $::tree_buffers [list $x $y]]
  }
  move_to [lindex $sink 2] $port_net
  puts [format "clock tree: %s: trunk of %d buffers over %.1f um from the port to the root" $clock $count \
    [um $length]]
}

# SRAM clocks
# Each SRAM gets a buffer at its clock pin, driven from the nearest net of tree level CLOCK_SRAM_LEVEL, so
# that it is clocked ahead of its lane registers by the tree stages that it skips. Its inputs need 50 ps of
# hold at every corner, and the lead saves most of the hold buffers there.
proc hang_srams {clock srams} {
  set level $::env(CLOCK_SRAM_LEVEL)
  set index 0
  foreach iterm $srams {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "clksram_${clock}_$index"
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_L] $name]
    set net [new_clock_net "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sink [drive_group $buffer [list [list $x $y $iterm [input_cap [[$iterm getInst] getMaster] clk]]] $net A \
      $::tree_buffers]
    set best ""
    foreach node $::tree_nets($clock,$level) {
      lassign $node nx ny node_net
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node_net
        set best_distance $distance
      }
    }
    move_to [lindex $sink 2] $best
    resize_driver $best
    puts [format "clock tree: %s/clk behind %s on %s, %.1f um away" [[$iterm getInst] getName] $name \
      [$best getName] [um $best_distance]]
    incr index
  }
}

# A driver that takes on more sinks is sized again for its whole net.
proc resize_driver {net} {
  set driver [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm \
      [input_cap [$inst getMaster] [[$iterm getMTerm] getName]]]
  }
  lassign [inst_centre $driver] x y
  set master [pick_master $::tree_buffers [net_load $x $y $sinks]]
  if {[$driver getMaster] ne $master} {
    $driver swapMaster $master
  }
}

set chain_position [chain_order]
set tree_count 0
foreach {clock port} {clk clk cfg_clk cfg_clk} {
  lassign [build_leaves $clock $port] leaves srams
  set levels 1
  while {[llength $leaves] > $::env(CLOCK_NODE_FANOUT) * pow(4, $levels - 1)} {
    incr levels
  }
  set root [build_node $clock $leaves $levels]
  puts "clock tree: $clock: [llength $leaves] leaf drivers below $levels tree levels"
  build_trunk $clock $port $root
  if {[llength $srams]} {
    hang_srams $clock $srams
  }
}
global_connect

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again now
# that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk cfg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock tree: %s on the placement estimate: %d registers, arrival %.1f / %.1f / %.1f ps" $clock \
    [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [lindex $arrivals end]]
}

# Branch balancing
# A branch is the registers of one leaf driver, or an SRAM. The branches come out of the tree nearly equal,
# and what global routing shows of the rest is evened out by buffers in front of each early branch's leaf
# driver, in rounds, up to the branch at percentile CLOCK_BALANCE_PERCENTILE of the first round's means.
# The SRAMs hang high enough in the tree to be early, and are padded down to their lead.
# Each SRAM keeps a lead of CLOCK_SRAM_LEAD ps on that target, and each branch with registers that take a
# data input port one of CLOCK_PORT_LEAD ps. Input ports are timed from the mean clock arrival with no
# minimum delay, so in a trial without that lead the hold repair put 2,370 buffers in front of D pins, most
# of them on the sample inputs.
# A BUFx4 in front of a leaf driver adds about 30 ps at SS on global routes, so a branch gets one buffer per
# 30 ps that it is early, rounded, and none when it is less than 15 ps early.
set balance_cell BUFx4_ASAP7_75t_L
set balance_step 30.0
set balance_rounds 4

proc leaf_input {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $input name] in {A CLK}} {
        return $input
      }
    }
  }
  return ""
}

# Registers that take a data input port, within a few cells of logic
proc input_registers {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|cfg_clk|scan_|rst_n|cfg_rst_n)} [$bterm getName]]} continue
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]]} {
          dict set found [$inst getName] 1
        } elseif {$depth < 6 && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  return $found
}

proc balance_branches {clock} {
  set branches {}
  set pin_of {}
  set lead_of {}
  set inputs [input_registers]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    if {[$master isBlock]} {
      set branch $pin
      set lead $::env(CLOCK_SRAM_LEAD)
    } else {
      set branch [leaf_input $pin]
      set lead 0.0
    }
    if {$branch eq ""} continue
    set key [get_full_name $branch]
    if {[dict exists $inputs [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      set lead $::env(CLOCK_PORT_LEAD)
    }
    if {![dict exists $lead_of $key] || $lead > [dict get $lead_of $key]} {
      dict set lead_of $key $lead
    }
    dict set pin_of $key $branch
    dict lappend branches $key $pin
  }
  set port_branches 0
  dict for {key lead} $lead_of {
    if {$lead == $::env(CLOCK_PORT_LEAD)} {
      incr port_branches
    }
  }
  puts "clock tree: $clock: [dict size $branches] branches, $port_branches of them with input port registers"

  set inserted 0
  set target ""
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set means {}
    set values {}
    dict for {key pins} $branches {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      set mean [expr {$sum / [llength $pins]}]
      dict set means $key $mean
      if {[dict get $lead_of $key] == 0.0} {
        lappend values $mean
      }
    }
    set values [lsort -real $values]
    if {$target eq ""} {
      set rank [expr {min([llength $values] - 1, int(ceil($::env(CLOCK_BALANCE_PERCENTILE) / 100.0 * [llength $values])) - 1)}]
      set target [lindex $values [expr {max(0, $rank)}]]
    }
    puts [format "clock tree: %s balancing round %d: %d register branches, means %.1f / %.1f / %.1f ps, target %.1f ps" \
      $clock $round [llength $values] [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] \
      [lindex $values end] $target]
    set late {}
    dict for {key mean} $means {
      set shortfall [expr {$target - [dict get $lead_of $key] - $mean}]
      if {round($shortfall / $::balance_step) > 0} {
        lappend late $key $shortfall
      }
    }
    if {![llength $late] || $round == $::balance_rounds} {
      puts "clock tree: $clock: [expr {[llength $late] / 2}] branches left more than half a step early"
      break
    }
    # The buffers go in on the placement estimate, since insert_buffer refuses to edit under global-route
    # parasitics (EST-0104), and the incremental global route then routes their nets.
    estimate_parasitics -placement
    global_route -start_incremental
    foreach {key shortfall} $late {
      set count [expr {round($shortfall / $::balance_step)}]
      set pin [dict get $pin_of $key]
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set location [list [um [$box xMin]] [um [$box yMin]]]
      for {set index 0} {$index < $count} {incr index} {
        incr inserted
        insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location $location \
          -buffer_name clkbal_${clock}_ -net_name clkbal_${clock}_net_
      }
    }
    global_route -end_incremental -allow_congestion
  }
  puts "clock tree: $clock: $inserted balancing buffers"
}

source [file join [file dirname [info script]] route.tcl]
global_route -allow_congestion
foreach clock {clk cfg_clk} {
  balance_branches $clock
}
source $::env(FLOW_SDC_FILE)

# Timing repair
# scan_en was held constant until now, so it gets its buffer tree here. The repair works on global routes,
# as the balancing did.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup first, then hold with the kit's hold cells. The platform's dont-use list takes every cell with a
# fractional drive, and with it HB1xp67 to HB4xp67, so the hold repair would pad each path with BUFx2
# cells of about 12 ps at FF: in a trial of this stage, five of them on every sample input bit.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_metrics 4 "cts final"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
