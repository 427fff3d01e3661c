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
    if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
      if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        dict incr kept $master
      }
      continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
    if {$twin eq "NULL"} {
      dict incr kept $master
      continue
    }
    swap_to_scan_twin $block $inst $twin $scan_enable
    incr swapped
  }

  puts "scan: swapped $swapped flops for scan flops"
  dict for {master count} $kept {
    puts "scan: kept $count $master without a scan twin"
  }
} else {
  # Stitch chains by location
  # The compute flops are cut into 16 strips by x, each a chain that runs north on its west half and back
  # south on its east half, so both ends are near the scan pins on the south edge. The cfg_clk flops go at
  # the tail of the last chain, so one lockup latch at most sits between the domains. Chain lengths differ
  # by one flop at most.
  set chains 16
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set config_flops {}
  foreach cell [all_registers -clock cfg_clk -cells] {
    dict set config_flops [[sta::sta_to_db_inst $cell] getName] 1
  }

  set compute {}
  set config {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $config_flops [$inst getName]]} {
      lappend config [list $inst $x $y 1]
    } else {
      lappend compute [list $inst $x $y 0]
    }
  }
  set order [concat [lsort -integer -index 1 $compute] [lsort -integer -index 1 $config]]
  set total [llength $order]
  if {$total < $chains} {
    error "scan: only $total scan flops for $chains chains"
  }

  set definition [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain >= $chains - $total % $chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set compute_part [lsearch -all -inline -exact -index 3 $members 0]
    set config_part [lsearch -all -inline -exact -index 3 $members 1]
    set half [expr {[llength $compute_part] / 2}]
    set north [lsort -integer -index 2 [lrange $compute_part 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $compute_part $half end]]
    set members [concat $north $south $config_part]

    # A synchronizer's first stage may feed nothing but its second stage and the next scan flop, so it must
    # not drive scan_out.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match *first_flop* [[lindex $members $last 0] getName]]} {
      incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    puts $definition "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length"
    foreach entry $members {
      lassign $entry flop x y domain
      if {$previous ne "" && $domain != $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        set latch_net [odb::dbNet_create $block "scan_lockup_$chain"]
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        puts $definition "  lockup [$latch getName]"
        set source_net $latch_net
      }
      [$flop findITerm SI] connect $source_net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      }
      set source_net [$output getNet]
      set previous $flop
      set previous_domain $domain
      puts $definition "  [$flop getName]"
    }

    # Move scan_out off its tie cell, keeping a port buffer if the flow put one in
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set tie_net $port_net
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input connect $source_net
    } else {
      $port disconnect
      $port connect $source_net
    }
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  close $definition
  puts "scan: stitched $total flops into $chains chains, [llength $config] of them on cfg_clk"

  # Supplies of new cells
  # The lockup latches and the buffers of timing-driven placement reach no supply net until this runs.
  global_connect
}
