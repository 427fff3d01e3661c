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

# The reset synchronizers' flops (instances of bsu_reset_sync) stay out of the chains. Their first
# stage samples an asynchronous pin, and a scan flop there would let shift data reset a whole domain
# at capture. The tester holds both reset pins high, so they hold their domains out of reset in test.
proc reset_synchronizer_flop {name} {
  return [string match *reset_sync.* $name]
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
    if {[reset_synchronizer_flop [$inst getName]]} {
      lappend kept [list [$inst getName] $master]
      continue
    }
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

  # Only the reset synchronizers' flops stay out of the chains.
  set stray {}
  foreach entry $kept {
    lassign $entry name master
    puts "scan: kept $name ($master) out of the chains"
    if {![reset_synchronizer_flop $name] || ![string match DFF* $master]} {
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
    if {[string match DFF* $master] && [reset_synchronizer_flop $name]} {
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
  # Each chain runs out from its pair of scan pins on the south edge and back through a region of its own,
  # so that it starts and ends near its pins. The flops within 50 um of the edge go to the chain whose pins
  # are nearest in x. The rest are cut into regions by halving the chains again and again: a walk around a
  # spanning tree of 4 um cells (spanning tree coverage) starts on the south edge between the two halves,
  # and its first flops go to the east half, the others to the west half, so that the border is a path of
  # the tree from that point. Each chain walks its region, is opened at the link nearest its pins, and is
  # then shortened by 2-opt and by moving short runs of flops, and each run of one clock branch is moved next
  # to flops of its own branch. In that search a change of clock branch costs as much as 30 um of wire and
  # each um of a link beyond 10 um costs 11, so a change is kept rather than a link of more than about 12 um.
  # A short link between branches is where the hold buffers go: 1.35 each at the clock tree in a trial with
  # a lower branch cost, against 0.04 on a link inside a branch. The DFT zone holds no flops from y = 30 to
  # 88 um, so each chain of that zone crosses the gap twice, in links of about 60 um.
  set micron [$block getDbUnitsPerMicron]
  set ::branch_penalty [expr {30 * $micron}]
  set ::link_limit [expr {10 * $micron}]
  set ::port_limit [expr {30 * $micron}]

  # Each um of a port link beyond 30 um costs another 100, so that no search trades a long port link for
  # shorter links inside the chain.
  proc link_cost {a b} {
    set length [expr {abs($::flop_x($a) - $::flop_x($b)) + abs($::flop_y($a) - $::flop_y($b))}]
    expr {$length + 10 * max(0, $length - $::link_limit) +
      ($::flop_branch($a) != $::flop_branch($b) ? $::branch_penalty : 0) +
      ($::flop_branch($a) < 0 || $::flop_branch($b) < 0 ? 100 * max(0, $length - $::port_limit) : 0)}
  }

  # The tree spans every cell of the core. Cells that hold flops are joined first, along the same main
  # clock branch first and vertically first. Empty cells join in order of their distance to a flop, so a
  # gap between groups of flops is bridged where it is narrowest. The walk keeps the tree on its left and
  # passes each cell's quadrants in turn. The flops of a cell are dealt to its quadrants by rank in y and
  # then in x, not by position, so that no side of a row of cells goes empty. With a landscape, the tree is
  # that of the landscape's flops, and the walk meets only its own.
  proc tree_walk {flops core cell root {landscape {}}} {
    set left [$core xMin]
    set bottom [$core yMin]
    set columns [expr {([$core xMax] - $left) / $cell + 1}]
    set rows [expr {([$core yMax] - $bottom) / $cell + 1}]
    if {![llength $landscape]} {
      set landscape $flops
    }
    foreach group {members occupants} list [list $flops $landscape] {
      foreach flop $list {
        set i [expr {max(0, min($columns - 1, ($::flop_x($flop) - $left) / $cell))}]
        set j [expr {max(0, min($rows - 1, ($::flop_y($flop) - $bottom) / $cell))}]
        lappend ${group}($i,$j) $flop
      }
    }

    # Distance of every cell to one with flops, and the main branch of each cell with flops
    set queue [array names occupants]
    foreach key $queue {
      set distance($key) 0
      set counts {}
      foreach flop $occupants($key) {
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

    # Walk from the south-west quadrant of the root cell, nearest flop first inside a quadrant
    set path {}
    set i $root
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
      if {$i == $root && $j == 0 && $quadrant == 0} break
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

  # 2-opt, then runs of one to three flops moved, each within a window of the path. Both ends stay.
  proc shorten_path {path window} {
    set count [llength $path]
    for {set pass 0} {$pass < 6} {incr pass} {
      set gain 0
      for {set first 0} {$first < $count - 2} {incr first} {
        set a [lindex $path $first]
        set b [lindex $path [expr {$first + 1}]]
        set cut [link_cost $a $b]
        for {set last [expr {$first + 2}]} {$last < min($count - 1, $first + $window)} {incr last} {
          set c [lindex $path $last]
          set d [lindex $path [expr {$last + 1}]]
          set delta [expr {[link_cost $a $c] + [link_cost $b $d] - $cut - [link_cost $c $d]}]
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
  # to the 8 flops of its own branch nearest to either of its ends, where that lowers the cost. Both ends
  # stay.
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

  # Scan pins as ends of the paths, on no clock branch
  proc pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach port {scan_in scan_out} {
    for {set chain 0} {$chain < $chains} {incr chain} {
      set node $port$chain
      lassign [pin_location [$block findBTerm "$port\[$chain\]"]] ::flop_x($node) ::flop_y($node)
      set ::flop_branch($node) -1
    }
  }

  set config_chain [expr {$chains - 1}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ::chain_length($chain) [expr {$total / $chains + ($chain >= $chains - $total % $chains)}]
    set ::compute_length($chain) $::chain_length($chain)
  }
  if {[llength $config] >= $::chain_length($config_chain)} {
    error "scan: [llength $config] cfg_clk flops do not fit in one chain of $::chain_length($config_chain)"
  }
  incr ::compute_length($config_chain) -[llength $config]

  set core [$block getCoreArea]
  set cell [expr {4 * $micron}]

  proc root_column {x core cell} {
    expr {max(0, min(([$core xMax] - [$core xMin]) / $cell, ($x - [$core xMin]) / $cell))}
  }

  proc split_regions {flops group core cell} {
    if {[llength $group] == 1} {
      set ::region([lindex $group 0]) $flops
      return
    }
    set half [expr {[llength $group] / 2}]
    set west [lrange $group 0 $half-1]
    set east [lrange $group $half end]
    set east_count 0
    foreach chain $east {
      incr east_count $::far_length($chain)
    }
    set border [expr {($::flop_x(scan_out[lindex $west end]) + $::flop_x(scan_in[lindex $east 0])) / 2}]
    set tour [tree_walk $flops $core $cell [root_column $border $core $cell] $::far_flops]
    split_regions [lrange $tour 0 $east_count-1] $east $core $cell
    split_regions [lrange $tour $east_count end] $west $core $cell
  }

  # A loop opened at the link whose ends lie nearest to the head and tail nodes, which then close the path
  proc open_loop {loop head tail} {
    set count [llength $loop]
    set best {}
    for {set index 0} {$index < $count} {incr index} {
      set a [lindex $loop $index]
      set b [lindex $loop [expr {($index + 1) % $count}]]
      set cut [link_cost $a $b]
      foreach {first last reversed} [list $b $a 0 $a $b 1] {
        set cost [expr {[link_cost $head $first] + [link_cost $last $tail] - $cut}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index $reversed]
        }
      }
    }
    lassign $best cost index reversed
    set path [concat [lrange $loop $index+1 end] [lrange $loop 0 $index]]
    if {$reversed} {
      set path [lreverse $path]
    }
    return [concat [list $head] $path [list $tail]]
  }

  # Near and far flops
  set ::far_flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set near_part($chain) {}
  }
  foreach flop $compute {
    if {$::flop_y($flop) - [$core yMin] >= 50 * $micron} {
      lappend ::far_flops $flop
      continue
    }
    set chain 0
    while {$chain + 1 < $chains &&
        2 * $::flop_x($flop) > $::flop_x(scan_out$chain) + $::flop_x(scan_in[expr {$chain + 1}])} {
      incr chain
    }
    lappend near_part($chain) $flop
  }
  # A chain whose slot of the edge holds no flops would reach its pins only from the far part, 80 um and
  # more away, and the placement decides which slots those are. So each chain takes the few near flops that
  # lie nearest its pins, unless it already has them within a port link's limit: first every chain keeps
  # its own nearest ones, then a chain short of them takes the nearest near flops that no chain keeps.
  set port_flops 4
  proc pin_distance {flop chain} {
    set x [expr {($::flop_x(scan_in$chain) + $::flop_x(scan_out$chain)) / 2}]
    expr {abs($::flop_x($flop) - $x) + abs($::flop_y($flop) - $::flop_y(scan_in$chain))}
  }
  proc by_pin_distance {chain flops} {
    set keyed {}
    foreach flop $flops {
      lappend keyed [list [pin_distance $flop $chain] $flop]
    }
    set sorted {}
    foreach pair [lsort -real -index 0 $keyed] {
      lappend sorted [lindex $pair 1]
    }
    return $sorted
  }
  set kept {}
  set owner {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach flop $near_part($chain) {
      dict set owner $flop $chain
    }
    foreach flop [lrange [by_pin_distance $chain $near_part($chain)] 0 [expr {$port_flops - 1}]] {
      dict set kept $flop $chain
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set close 0
    foreach flop $near_part($chain) {
      if {[pin_distance $flop $chain] <= $::port_limit} {
        incr close
      }
    }
    if {$close >= $port_flops} continue
    set free {}
    dict for {flop from} $owner {
      if {$from != $chain && ![dict exists $kept $flop]} {
        lappend free $flop
      }
    }
    foreach flop [lrange [by_pin_distance $chain $free] 0 [expr {$port_flops - $close - 1}]] {
      set from [dict get $owner $flop]
      set near_part($from) [lsearch -all -inline -not -exact $near_part($from) $flop]
      lappend near_part($chain) $flop
      dict set owner $flop $chain
      dict set kept $flop $chain
      puts [format "scan: chain %d takes a flop %.1f um from its pins from chain %d" $chain \
        [expr {[pin_distance $flop $chain] / double($micron)}] $from]
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ::far_length($chain) [expr {$::compute_length($chain) - [llength $near_part($chain)]}]
    if {$::far_length($chain) < 0} {
      error "scan: chain $chain has more flops near its pins than its length"
    }
  }
  split_regions $::far_flops [lsort -integer [array names ::far_length]] $core $cell
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ::region($chain) [concat $near_part($chain) $::region($chain)]
  }

  # The cfg_clk flops close the config chain behind one lockup latch. Their path ends at scan_out and starts
  # near it, so the compute flops of the chain come back to the pins before the latch.
  set config_path {}
  if {[llength $config]} {
    set node scan_out$config_chain
    set loop [tree_walk $config $core $cell [root_column $::flop_x($node) $core $cell]]
    set config_path [lrange [order_path [open_loop $loop $node $node] [expr {3 * $micron}]] 1 end-1]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head scan_in$chain
    set tail scan_out$chain
    if {$chain == $config_chain && [llength $config_path]} {
      set tail [lindex $config_path 0]
    }
    set root [root_column [expr {($::flop_x($head) + $::flop_x(scan_out$chain)) / 2}] $core $cell]
    set loop [tree_walk $::region($chain) $core $cell $root]
    set ::compute_path($chain) [lrange [order_path [open_loop $loop $head $tail] [expr {3 * $micron}]] 1 end-1]
  }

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

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

  # scan_en behind its port buffer, where the flow has put one in
  set enable_net $scan_enable
  set port_loads [$scan_enable getITerms]
  if {[llength $port_loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }

  proc distance {a b} {
    expr {abs($::flop_x($a) - $::flop_x($b)) + abs($::flop_y($a) - $::flop_y($b))}
  }

  set definition [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $definition "# Scan chains of [$block getName], in shift order from scan-in to scan-out"
  puts $definition "# Shift with scan_en high and one tester clock on clk and cfg_clk. The last column of a cell is the number"
  puts $definition "# of inversions between the scan-in port and its data input. Every flop shows QN to the next one."
  set lockups 0
  set longest_port 0
  set longest_link 0
  set long_links 0
  set branch_changes 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [close_run_on_plain_flop $::compute_path($chain)]
    if {$chain == $config_chain && [llength $config_path]} {
      set members [concat $members [close_run_on_plain_flop $config_path]]
    }

    # Figures at the globally placed locations
    set longest 0
    set changes 0
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
      set length [distance $a $b]
      set longest [expr {max($longest, $length)}]
      if {$length > 20 * $micron} {
        incr long_links
      }
      if {$::flop_clock($a) eq $::flop_clock($b) && $::flop_branch($a) != $::flop_branch($b)} {
        incr changes
      }
    }
    incr branch_changes $changes
    set longest_link [expr {max($longest_link, $longest)}]
    set in_link [distance scan_in$chain [lindex $members 0]]
    set out_link [distance [lindex $members end] scan_out$chain]
    set longest_port [expr {max($longest_port, $in_link, $out_link)}]
    puts [format "scan: chain %d, %d flops, port links %.1f and %.1f um, longest link %.1f um, %d branch changes" \
      $chain [llength $members] [expr {$in_link / double($micron)}] [expr {$out_link / double($micron)}] \
      [expr {$longest / double($micron)}] $changes]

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

    set length $::chain_length($chain)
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
  puts [format "scan: longest port link %.1f um, longest link %.1f um, %d links over 20 um, %d branch changes" \
    [expr {$longest_port / double($micron)}] [expr {$longest_link / double($micron)}] $long_links $branch_changes]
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
