# Scan insertion on the database
# The same file serves two hooks: after the floorplan, when no cell is placed yet, it swaps the flops for scan
# flops, and after global placement it stitches the chains by location.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en has no net"
}

# Swap flops for their scan twins
# Every DFFHQN or DFFLQN of the kit has an SDFH or SDFL of the same drive. A flop is rebuilt under its own
# name because odb swaps masters only between cells with the same pins. SI takes the D net until the
# chains are stitched, so the function stays the same whatever scan_en does.
proc swap_to_scan_twin {block inst twin scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set attributes [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  lassign $attributes do_not_touch status
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  $scan_flop setDoNotTouch $do_not_touch
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}

if {!$placed} {
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
      set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
      if {$twin ne "NULL"} {
        swap_to_scan_twin $block $inst $twin $scan_enable
        incr swapped
        continue
      }
    }
    if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
      lappend kept [list [$inst getName] $master]
    }
  }
  puts "scan: swapped $swapped flops for scan flops"

  # Only the reset synchronizers stay out of the chains. They need an asynchronous reset, which no scan
  # flop of the kit has.
  set stray {}
  foreach entry $kept {
    lassign $entry name master
    puts "scan: kept $name ($master) out of the chains"
    if {![string match DFFASR* $master]} {
      lappend stray $name
    }
  }
  if {[llength $stray]} {
    error "scan: no scan twin for [join $stray {, }]"
  }
} else {
  # Clock domain of every register
  set domain {}
  set netlist_name {}
  foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $domain $name]} {
        error "scan: $name is clocked by both clocks"
      }
      dict set domain $name $clock
      dict set netlist_name $name [get_full_name $cell]
    }
  }

  set compute {}
  set config {}
  set nonscan {}
  set branches {}
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match DFFASR* $master]} {
      lappend nonscan $name
      continue
    }
    if {![string match SDF* $master]} continue
    if {![dict exists $domain $name]} {
      error "scan: $name is clocked by neither clk nor cfg_clk"
    }
    lassign [$inst getLocation] x y
    set clock [dict get $domain $name]
    # The clock branch is the net at the clock pin before the tree: the root or a clock gate's output.
    set branch [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $branches $branch]} {
      dict set branches $branch [dict size $branches]
    }
    set ::flop_inst($count) $inst
    set ::flop_x($count) $x
    set ::flop_y($count) $y
    set ::flop_clock($count) $clock
    set ::flop_branch($count) [dict get $branches $branch]
    if {$clock eq "cfg_clk"} {
      lappend config $count
    } else {
      lappend compute $count
    }
    incr count
  }

  set chains 16
  set total [expr {[llength $compute] + [llength $config]}]
  if {$total < $chains} {
    error "scan: only $total scan flops for $chains chains"
  }

  # Chain order
  # Every chain is a piece of one loop through all compute flops, so every link joins two neighbours, the
  # links between clock branches included. The loop walks around a spanning tree of 4 um cells (spanning
  # tree coverage). It is then shortened by 2-opt and by moving short runs of flops, and each run of one
  # clock branch is moved next to flops of its own branch. In that search a change of clock branch costs
  # as much as 30 um of wire and each um of a link beyond 10 um costs 11, so a change is kept rather than
  # a link of more than about 12 um. A short link between branches is where the hold buffers go: 1.35 each
  # at the clock tree in a trial of this order with a lower branch cost, against 0.04 on a link inside a
  # branch. Run 08 grouped x strips by branch and had scan links of up to 178 um, with slew and hold
  # failures on them.
  set micron [$block getDbUnitsPerMicron]
  set ::branch_penalty [expr {30 * $micron}]
  set ::link_limit [expr {10 * $micron}]

  proc link_cost {a b} {
    set length [expr {abs($::flop_x($a) - $::flop_x($b)) + abs($::flop_y($a) - $::flop_y($b))}]
    expr {$length + 10 * max(0, $length - $::link_limit) +
      ($::flop_branch($a) != $::flop_branch($b) ? $::branch_penalty : 0)}
  }

  # The tree spans every cell of the core. Cells that hold flops are joined first, along the same main
  # clock branch first and vertically first. Empty cells join in order of their distance to a flop, so a
  # gap between groups of flops is bridged where it is narrowest. The walk keeps the tree on its left and
  # passes each cell's quadrants in turn. The flops of a cell are dealt to its quadrants by rank in y and
  # then in x, not by position, so that no side of a row of cells goes empty.
  proc tree_walk {flops core cell} {
    set left [$core xMin]
    set bottom [$core yMin]
    set columns [expr {([$core xMax] - $left) / $cell + 1}]
    set rows [expr {([$core yMax] - $bottom) / $cell + 1}]
    foreach flop $flops {
      set i [expr {max(0, min($columns - 1, ($::flop_x($flop) - $left) / $cell))}]
      set j [expr {max(0, min($rows - 1, ($::flop_y($flop) - $bottom) / $cell))}]
      lappend members($i,$j) $flop
    }

    # Distance of every cell to one with flops, and the main branch of each cell with flops
    set queue [array names members]
    foreach key $queue {
      set distance($key) 0
      set counts {}
      foreach flop $members($key) {
        dict incr counts $::flop_branch($flop)
      }
      set main($key) [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
      set key [lindex $queue $head]
      lassign [split $key ,] i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set next_i [expr {$i + $di}]
        set next_j [expr {$j + $dj}]
        if {$next_i < 0 || $next_j < 0 || $next_i >= $columns || $next_j >= $rows ||
            [info exists distance($next_i,$next_j)]} continue
        set distance($next_i,$next_j) [expr {$distance($key) + 1}]
        lappend queue $next_i,$next_j
      }
    }

    # Minimum spanning tree
    set edges {}
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        foreach {di dj} {1 0 0 1} {
          set next_i [expr {$i + $di}]
          set next_j [expr {$j + $dj}]
          if {$next_i >= $columns || $next_j >= $rows} continue
          set weight [expr {10 * max($distance($i,$j), $distance($next_i,$next_j))}]
          if {$weight == 0} {
            set weight [expr {($main($i,$j) != $main($next_i,$next_j)) * 2 + $di}]
          }
          lappend edges [list $weight $i,$j $next_i,$next_j]
        }
      }
    }
    foreach key [array names distance] {
      set parent($key) $key
    }
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge weight a b
      set roots {}
      foreach key [list $a $b] {
        while {$parent($key) ne $key} {
          set parent($key) $parent($parent($key))
          set key $parent($key)
        }
        lappend roots $key
      }
      if {[lindex $roots 0] ne [lindex $roots 1]} {
        set parent([lindex $roots 0]) [lindex $roots 1]
        set tree($a|$b) 1
        set tree($b|$a) 1
      }
    }

    # Quadrants 0 to 3: south-west, south-east, north-east, north-west
    foreach key [array names members] {
      lassign [split $key ,] i j
      set by_y [lmap flop $members($key) {list $::flop_y($flop) $flop}]
      set by_y [lmap entry [lsort -integer -index 0 $by_y] {lindex $entry 1}]
      set count [llength $by_y]
      if {$count > 1} {
        set split_y [expr {$count / 2}]
      } else {
        set split_y [expr {$::flop_y($by_y) - $bottom - $j * $cell < $cell / 2}]
      }
      foreach half {0 1} group [list [lrange $by_y 0 $split_y-1] [lrange $by_y $split_y end]] {
        set by_x [lmap entry [lsort -integer -index 0 [lmap flop $group {list $::flop_x($flop) $flop}]] {
          lindex $entry 1
        }]
        if {[llength $by_x] > 1} {
          set split_x [expr {[llength $by_x] / 2}]
        } elseif {[llength $by_x]} {
          set split_x [expr {$::flop_x($by_x) - $left - $i * $cell < $cell / 2}]
        } else {
          continue
        }
        foreach side {0 1} part [list [lrange $by_x 0 $split_x-1] [lrange $by_x $split_x end]] {
          if {[llength $part]} {
            set quadrant_members($key,[lindex {{0 3} {1 2}} $side $half]) $part
          }
        }
      }
    }

    # Walk, nearest flop first inside a quadrant
    set path {}
    set i 0
    set j 0
    set quadrant 0
    while 1 {
      if {[info exists quadrant_members($i,$j,$quadrant)]} {
        set waiting $quadrant_members($i,$j,$quadrant)
        while {[llength $waiting]} {
          set pick 0
          if {[llength $path]} {
            set best {}
            set index 0
            foreach flop $waiting {
              set cost [link_cost [lindex $path end] $flop]
              if {![llength $best] || $cost < $best} {
                set best $cost
                set pick $index
              }
              incr index
            }
          }
          lappend path [lindex $waiting $pick]
          set waiting [lreplace $waiting $pick $pick]
        }
      }
      switch $quadrant {
        0 {set step {0 -1 3 1}}
        1 {set step {1 0 0 2}}
        2 {set step {0 1 1 3}}
        3 {set step {-1 0 2 0}}
      }
      lassign $step di dj across along
      set next_i [expr {$i + $di}]
      set next_j [expr {$j + $dj}]
      if {[info exists tree($i,$j|$next_i,$next_j)]} {
        set i $next_i
        set j $next_j
        set quadrant $across
      } else {
        set quadrant $along
      }
      if {$i == 0 && $j == 0 && $quadrant == 0} break
    }
    if {[llength $path] != [llength $flops]} {
      error "scan: the tree walk met [llength $path] of [llength $flops] flops"
    }
    return $path
  }

  proc reverse_between {path first last} {
    incr first
    lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]
  }

  # 2-opt, then runs of one to three flops moved, each within a window of the path. The first flop stays.
  proc shorten_path {path window} {
    set count [llength $path]
    for {set pass 0} {$pass < 6} {incr pass} {
      set gain 0
      for {set first 0} {$first < $count - 2} {incr first} {
        set a [lindex $path $first]
        set b [lindex $path [expr {$first + 1}]]
        set cut [link_cost $a $b]
        for {set last [expr {$first + 2}]} {$last < min($count, $first + $window)} {incr last} {
          set c [lindex $path $last]
          set delta [expr {[link_cost $a $c] - $cut}]
          if {$last + 1 < $count} {
            set d [lindex $path [expr {$last + 1}]]
            set delta [expr {$delta + [link_cost $b $d] - [link_cost $c $d]}]
          }
          if {$delta < 0} {
            set path [reverse_between $path $first $last]
            incr gain [expr {-$delta}]
            set b $c
            set cut [link_cost $a $b]
          }
        }
      }
      foreach run {1 2 3} {
        for {set start 1} {$start + $run < $count} {incr start} {
          set end [expr {$start + $run - 1}]
          set before [lindex $path [expr {$start - 1}]]
          set after [lindex $path [expr {$end + 1}]]
          set head [lindex $path $start]
          set tail [lindex $path $end]
          set saving [expr {[link_cost $before $head] + [link_cost $tail $after] - [link_cost $before $after]}]
          if {$saving <= 0} continue
          set best 0
          set move {}
          set stop [expr {min($count - 1, $end + $window)}]
          for {set slot [expr {max(0, $start - $window)}]} {$slot < $stop} {incr slot} {
            if {$slot >= $start - 1 && $slot <= $end} continue
            set left [lindex $path $slot]
            set right [lindex $path [expr {$slot + 1}]]
            set base [link_cost $left $right]
            # Neither way round can gain when the run is farther from the left flop than this
            set reach [expr {$base + $saving}]
            if {abs($::flop_x($left) - $::flop_x($head)) + abs($::flop_y($left) - $::flop_y($head)) >= $reach &&
                abs($::flop_x($left) - $::flop_x($tail)) + abs($::flop_y($left) - $::flop_y($tail)) >= $reach} continue
            set forward [expr {[link_cost $left $head] + [link_cost $tail $right] - $base - $saving}]
            set backward [expr {[link_cost $left $tail] + [link_cost $head $right] - $base - $saving}]
            if {$forward < $best} {
              set best $forward
              set move [list $slot 0]
            }
            if {$backward < $best} {
              set best $backward
              set move [list $slot 1]
            }
          }
          if {[llength $move]} {
            lassign $move slot reversed
            set segment [lrange $path $start $end]
            if {$reversed} {
              set segment [lreverse $segment]
            }
            set path [lreplace $path $start $end]
            if {$slot > $end} {
              incr slot -$run
            }
            set path [linsert $path [expr {$slot + 1}] {*}$segment]
            incr gain [expr {-$best}]
          }
        }
      }
      if {$gain == 0} break
    }
    return $path
  }

  proc nearest_of_branch {grid_name cell flop count} {
    upvar $grid_name grid
    set branch $::flop_branch($flop)
    set column [expr {$::flop_x($flop) / $cell}]
    set row [expr {$::flop_y($flop) / $cell}]
    for {set radius 1} {$radius <= 5} {incr radius} {
      set found {}
      for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
        for {set j [expr {$row - $radius}]} {$j <= $row + $radius} {incr j} {
          if {![info exists grid($branch,$i,$j)]} continue
          foreach other $grid($branch,$i,$j) {
            if {$other != $flop} {
              lappend found [list [expr {abs($::flop_x($other) - $::flop_x($flop)) +
                abs($::flop_y($other) - $::flop_y($flop))}] $other]
            }
          }
        }
      }
      if {[llength $found] >= $count} break
    }
    return [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
  }

  # A run of one branch between flops of other branches is moved, either way round, between two flops next
  # to the 8 flops of its own branch nearest to either of its ends, where that lowers the cost. The first
  # flop stays.
  proc join_branch_runs {path cell} {
    foreach flop $path {
      lappend grid($::flop_branch($flop),[expr {$::flop_x($flop) / $cell}],[expr {$::flop_y($flop) / $cell}]) $flop
    }
    for {set round 0} {$round < 10} {incr round} {
      set index 0
      foreach flop $path {
        set position($flop) $index
        incr index
      }
      set moved 0
      set start 1
      set count [llength $path]
      while {$start < $count - 1} {
        set head [lindex $path $start]
        set before [lindex $path [expr {$start - 1}]]
        if {$::flop_branch($head) == $::flop_branch($before)} {
          incr start
          continue
        }
        set end $start
        while {$end + 1 < $count && $::flop_branch([lindex $path [expr {$end + 1}]]) == $::flop_branch($head)} {
          incr end
        }
        if {$end >= $count - 1} break
        set tail [lindex $path $end]
        set after [lindex $path [expr {$end + 1}]]
        set saving [expr {[link_cost $before $head] + [link_cost $tail $after] - [link_cost $before $after]}]
        set best 0
        set move {}
        foreach end_flop [list $head $tail] {
          foreach other [nearest_of_branch grid $cell $end_flop 8] {
            foreach slot [list [expr {$position($other) - 1}] $position($other)] {
              if {$slot < 0 || $slot >= $count - 1 || ($slot >= $start - 1 && $slot <= $end)} continue
              set left [lindex $path $slot]
              set right [lindex $path [expr {$slot + 1}]]
              set base [link_cost $left $right]
              set forward [expr {[link_cost $left $head] + [link_cost $tail $right] - $base - $saving}]
              set backward [expr {[link_cost $left $tail] + [link_cost $head $right] - $base - $saving}]
              if {$forward < $best} {
                set best $forward
                set move [list $slot 0]
              }
              if {$backward < $best} {
                set best $backward
                set move [list $slot 1]
              }
            }
          }
        }
        if {![llength $move]} {
          set start [expr {$end + 1}]
          continue
        }
        lassign $move slot reversed
        set segment [lrange $path $start $end]
        if {$reversed} {
          set segment [lreverse $segment]
        }
        set path [lreplace $path $start $end]
        if {$slot > $end} {
          incr slot [expr {$start - $end - 1}]
        }
        set path [linsert $path [expr {$slot + 1}] {*}$segment]
        set index 0
        foreach flop $path {
          set position($flop) $index
          incr index
        }
        incr moved
      }
      if {!$moved} break
    }
    return $path
  }

  proc order_path {path cell} {
    set path [shorten_path $path 40]
    return [shorten_path [join_branch_runs $path $cell] 40]
  }

  set core [$block getCoreArea]
  set cell [expr {4 * $micron}]
  set config_path {}
  if {[llength $config]} {
    set loop [tree_walk $config $core $cell]
    set longest {}
    for {set index 0} {$index < [llength $loop]} {incr index} {
      set a [lindex $loop $index]
      set b [lindex $loop [expr {($index + 1) % [llength $loop]}]]
      set length [expr {abs($::flop_x($a) - $::flop_x($b)) + abs($::flop_y($a) - $::flop_y($b))}]
      if {![llength $longest] || $length > [lindex $longest 0]} {
        set longest [list $length $index]
      }
    }
    set index [lindex $longest 1]
    set config_path [order_path [concat [lrange $loop $index+1 end] [lrange $loop 0 $index]] [expr {3 * $micron}]]
  }

  # The cfg_clk flops close the last chain, behind one lockup latch. The compute loop is opened at the flop
  # nearest to either end of the cfg_clk run, and the compute path ends there.
  set loop [tree_walk $compute $core $cell]
  set config_chain [expr {$chains - 1}]
  if {[llength $config_path]} {
    set nearest {}
    set index 0
    foreach flop $loop {
      foreach end [list [lindex $config_path 0] [lindex $config_path end]] {
        set distance [expr {abs($::flop_x($flop) - $::flop_x($end)) + abs($::flop_y($flop) - $::flop_y($end))}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $index $end]
        }
      }
      incr index
    }
    lassign $nearest distance index end
    if {$end != [lindex $config_path 0]} {
      set config_path [lreverse $config_path]
    }
    set loop [concat [lrange $loop $index end] [lrange $loop 0 $index-1]]
  }
  set compute_path [lreverse [order_path $loop [expr {3 * $micron}]]]

  # A synchronizer's first stage may feed its second stage and the next scan flop, never a lockup latch or
  # scan_out, so it must not close its clock's run in a chain.
  proc close_run_on_plain_flop {run} {
    set index [expr {[llength $run] - 1}]
    while {$index >= 0 && [string match *first_flop* [$::flop_inst([lindex $run $index]) getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: a run of synchronizer first stages only"
    }
    return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
  }

  # Remove an unloaded net with the tie cell or buffers that drive it
  proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL"} {
          remove_dead_net $input_net
        }
      } else {
        error "scan: [$inst getName] drives the old [$net getName]"
      }
    }
    odb::dbNet_destroy $net
  }

  # New cells go at the pin or flop they serve, and detailed placement legalizes them.
  proc place_cell {block master name location} {
    set core [$block getCoreArea]
    lassign $location x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "scan: cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

  # scan_en behind its port buffer, where the flow has put one in
  set enable_net $scan_enable
  set port_loads [$scan_enable getITerms]
  if {[llength $port_loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }

  set definition [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $definition "# Scan chains of [$block getName], in shift order from scan-in to scan-out"
  puts $definition "# Shift with scan_en high and one tester clock on clk and cfg_clk. The last column of a cell is the number"
  puts $definition "# of inversions between the scan-in port and its data input. Every flop shows QN to the next one."
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain >= $chains - $total % $chains)}]
    set config_part {}
    if {$chain == $config_chain} {
      if {[llength $config_path] >= $length} {
        error "scan: [llength $config_path] cfg_clk flops do not fit in one chain of $length"
      }
      set config_part $config_path
    }
    set compute_length [expr {$length - [llength $config_part]}]
    set members [close_run_on_plain_flop [lrange $compute_path $start [expr {$start + $compute_length - 1}]]]
    incr start $compute_length
    if {[llength $config_part]} {
      set members [concat $members [close_run_on_plain_flop $config_part]]
    }

    # Scan-in port buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      error "scan: scan_in\[$chain\] has no net"
    }
    set source_net ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set source_net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$source_net eq ""} {
      set buffer [place_cell $block $buffer_master "scan_in_buffer_$chain" [pin_location $port]]
      set source_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $source_net
    }

    puts $definition "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inversions $length"
    set previous ""
    set inversions 0
    set crossings 0
    foreach member $members {
      set flop $::flop_inst($member)
      set clock $::flop_clock($member)
      if {$previous ne "" && $clock ne $previous_clock} {
        if {[incr crossings] > 1} {
          error "scan: chain $chain passes between the clocks more than once"
        }
        incr lockups
        set latch [place_cell $block $lockup_master "scan_lockup_$chain" [$previous getLocation]]
        set latch_net [odb::dbNet_create $block "scan_lockup_output_$chain"]
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        puts $definition "lockup [$latch getName] $previous_clock $inversions"
        set source_net $latch_net
      }
      [$flop findITerm SI] connect $source_net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      }
      set source_net [$output getNet]
      puts $definition "flop [dict get $netlist_name [$flop getName]] $clock $inversions"
      set previous $flop
      set previous_clock $clock
      incr inversions
    }

    # Scan-out port
    # The port is gated by scan_en so that it stays low in functional mode, then buffered at the pin. The
    # gate sits at the last flop, so the wire to the pin, which can cross the whole core, hangs on the gate
    # and not on the flop. Whatever drove the port before (the RTL's tie to 0) is removed.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    set gate [place_cell $block $gate_master "scan_out_gate_$chain" [$previous getLocation]]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    set buffer [place_cell $block $buffer_master "scan_out_buffer_$chain" [pin_location $port]]
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
  }
  foreach name [lsort $nonscan] {
    puts $definition "nonscan [dict get $netlist_name $name] [dict get $domain $name]"
  }
  close $definition
  puts "scan: stitched $total flops into $chains chains of [expr {$total / $chains}] or more,\
    [llength $config] cfg_clk flops in chain $config_chain, $lockups lockup latches"
  puts "scan: [llength $nonscan] reset synchronizer flops left out: [join [lsort $nonscan] {, }]"

  # scan_en port buffer and tree
  # Constraints that hold scan_en at 0 leave the port without a buffer, and the resizer leaves its net of
  # every scan flop and clock gate unbuffered (94 ns of slew). So it is repaired here with the enable free
  # for this session only.
  if {$enable_net eq $scan_enable} {
    set loads [$scan_enable getITerms]
    set buffer [place_cell $block $buffer_master scan_en_buffer [pin_location [$block findBTerm scan_en]]]
    set enable_net [odb::dbNet_create $block scan_en_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $enable_net
    }
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $enable_net
  }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design_helper
  puts "scan: the scan_en port buffer drives [llength [$enable_net getITerms]] pins after repair"

  # Supplies of new cells
  # The new cells and the buffers of timing-driven placement reach no supply net until this runs.
  global_connect
}
