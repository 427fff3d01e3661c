# Floorplan targets on a placed database
# Usage: FLOORPLAN_DB=file.odb openroad -no_init -exit scripts/check_floorplan.tcl, in make's environment

set failures {}
set checks 0

proc fail {message} {
  lappend ::failures $message
}

proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Is a value a whole multiple of pitch from offset, to the database unit
proc on_pitch {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) * $pitch < 0.0015}]
}

# Supply shapes of one layer as {low high} spans across the layer's direction. With an edge, only the
# straps that start within 5 um of that core edge count, since those are the ones a pin route meets.
proc strap_spans {block layer_name {edge {}}} {
  set core [$block getCoreArea]
  set spans {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$edge eq "west" && [um [$box xMin]] > [um [$core xMin]] + 5.0} {
          continue
        }
        if {$edge eq "south" && [um [$box yMin]] > [um [$core yMin]] + 5.0} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend spans [list [um [$box yMin]] [um [$box yMax]]]
        } else {
          lappend spans [list [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

proc run_checks {} {
  set database [setting FLOORPLAN_DB]
  if {![file exists $database]} {
    error "database $database not found"
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::dbu [$tech getDbUnitsPerMicron]

  # Outline
  # The die is 2:1 with the long edge west, and so is the core within the margins.
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set core_left [um [$core xMin]]
  set core_bottom [um [$core yMin]]
  set core_right [um [$core xMax]]
  set core_top [um [$core yMax]]
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
  expect {abs($die_height / $die_width - 2.0) < 0.005} \
    [format "die %.3f x %.3f um is not 2:1 with the long edge west" $die_width $die_height]
  expect {abs($core_height / $core_width - 2.0) < 0.01} \
    [format "core %.3f x %.3f um is not 2:1" $core_width $core_height]

  # Utilization
  # Cells, taps and macros over the core, within 3 points of the planned figure.
  set target [setting FLOORPLAN_UTILIZATION]
  set filled 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set filled [expr {$filled + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $filled / ($core_width * $core_height)}]
  expect {$unplaced == 0} "$unplaced instances are not placed"
  expect {abs($utilization - $target) <= 3.0} \
    [format "utilization %.1f %% is outside %.0f +- 3 %%" $utilization $target]

  # SRAM grid
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      expect {[[$inst getMaster] getName] eq "fakeram_256x128"} "unexpected macro [$inst getName]"
      expect {[regexp {(?:u_lane_|g_lane\[)(\d+)} [string map {\\ {}} [$inst getName]] -> lane]} \
        "no lane index in [$inst getName]"
      lappend srams [list $lane $inst]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  set count [llength $srams]
  expect {$count >= 6 && $count <= 8} "$count SRAMs, expected 6 to 8"
  set sram_width [um [[[lindex $srams 0 1] getMaster] getWidth]]
  set sram_height [um [[[lindex $srams 0 1] getMaster] getHeight]]
  set column_right [list 0 0 $core_right]
  lset column_right 1 [expr {$core_right - $sram_width - 21.0}]
  lset column_right 0 [expr {[lindex $column_right 1] - $sram_width}]
  set column_orient {R0 MY R0}
  # Global placement leaves cells off the rows. The cell keep-out is judged after legalization only.
  set row_bottom [[lindex [$block getRows] 0] getBBox]
  set legalized 1
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell isPlaced] &&
        ([[$cell getBBox] yMin] - [$row_bottom yMin]) % round(0.27 * $::dbu) != 0} {
      set legalized 0
      break
    }
  }
  if {!$legalized} {
    utl::report "floorplan: cells not legalized yet, the keep-out is judged on the rows alone"
  }
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $srams $index] lane inst
    set name [$inst getName]
    set row [expr {2 - ($count - 1 - $index) / 3}]
    set column [expr {$index - max(0, $count - 3 * (3 - $row))}]
    set box [$inst getBBox]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$name is not fixed"
    expect {[$inst getOrient] eq [lindex $column_orient $column]} \
      "$name is [$inst getOrient], column [expr {$column + 1}] wants [lindex $column_orient $column]"
    expect {abs([um [$box xMax]] - [lindex $column_right $column]) < 0.06} \
      [format "%s right edge at %.3f um, column %d wants %.3f" $name [um [$box xMax]] [expr {$column + 1}] \
        [lindex $column_right $column]]
    # Rows stand 45 M4 pitches apart (flow/macros.tcl)
    expect {abs([um [$box yMax]] - ($core_top - (2 - $row) * ($sram_height + 45 * 0.048))) < 0.05} \
      [format "%s top at %.3f um is off row %d of the stack" $name [um [$box yMax]] $row]
    expect {[on_pitch [um [$box yMin]] 0.0 0.048]} "$name is off the M4 track pitch, so are its pins"

    # Keep-out
    # No row within the halo around the SRAM, and once the cells are legalized, no cell either.
    set keepout [list [expr {[$box xMin] - $halo_x * $::dbu + 1}] [expr {[$box yMin] - $halo_y * $::dbu + 1}] \
      [expr {[$box xMax] + $halo_x * $::dbu - 1}] [expr {[$box yMax] + $halo_y * $::dbu - 1}]]
    lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
    set rows_in {}
    foreach site_row [$block getRows] {
      set row_box [$site_row getBBox]
      if {[$row_box xMin] < $keepout_right && [$row_box xMax] > $keepout_left &&
          [$row_box yMin] < $keepout_top && [$row_box yMax] > $keepout_bottom} {
        lappend rows_in [$site_row getName]
      }
    }
    expect {[llength $rows_in] == 0} "[llength $rows_in] rows in the keep-out of $name, [lindex $rows_in 0] first"
    if {!$legalized} {
      continue
    }
    set intruders {}
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $keepout_right && [$cell_box xMax] > $keepout_left &&
          [$cell_box yMin] < $keepout_top && [$cell_box yMax] > $keepout_bottom} {
        lappend intruders [$cell getName]
      }
    }
    expect {[llength $intruders] == 0} \
      "[llength $intruders] cells in the keep-out of $name, [lindex $intruders 0] first"
  }

  # Channels
  # The channel west of column 1 and the shared channel hold rows with taps.
  foreach {name left right minimum} [list \
      "west channel" [expr {[lindex $column_right 0] - $sram_width - 14.0}] \
        [expr {[lindex $column_right 0] - $sram_width}] 14.0 \
      "shared channel" [lindex $column_right 1] [expr {$core_right - $sram_width}] 20.0] {
    expect {$right - $left >= $minimum} [format "%s is %.2f um wide" $name [expr {$right - $left}]]
    set taps 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getType] ne "CORE_WELLTAP"} {
        continue
      }
      set x [um [[$cell getBBox] xMin]]
      if {$x >= $left && $x < $right} {
        incr taps
      }
    }
    expect {$taps > 0} "$name has no tapped rows"
  }

  # West pins
  # Order south to north, M4 or M6 on every sixth track, clear of the M6 straps.
  set west {}
  foreach stream {in bs} {
    lappend west ${stream}_valid ${stream}_slot {*}[bits ${stream}_symbol 0 3] ${stream}_panel \
      {*}[bits ${stream}_carrier 0 1] {*}[bits ${stream}_subband 0 3]
  }
  lappend west rpt_valid rpt_ready {*}[bits rpt_data 0 63]
  for {set band 0} {$band < 8} {incr band} {
    lappend west {*}[bits in_data [expr {64 * $band}] [expr {64 * $band + 63}]] \
      {*}[bits bs_data [expr {64 * $band}] [expr {64 * $band + 63}]]
  }
  set scan_pairs {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set south_others [concat scan_en rst_n clk cfg_clk cfg_rst_n cfg_req cfg_write [bits cfg_addr 0 7] \
    [bits cfg_wdata 0 31] cfg_ack [bits cfg_rdata 0 31]]
  set south [concat $scan_pairs $south_others]

  set m6_straps [strap_spans $block M6 west]
  set m5_straps [strap_spans $block M5 south]
  expect {[llength $m6_straps] > 0 && [llength $m5_straps] > 0} "no M5 or M6 straps in the database"
  set seen {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      fail "$name has [llength $pins] pins"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    dict set seen $name [list $layer $x $y [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
  }
  expect {[dict size $seen] == [llength $west] + [llength $south]} \
    "[dict size $seen] signal ports, expected [expr {[llength $west] + [llength $south]}]"

  set previous -1.0
  foreach name $west {
    if {![dict exists $seen $name]} {
      fail "$name has no pin"
      continue
    }
    lassign [dict get $seen $name] layer x y left low high
    expect {$left == 0.0} "$name is not on the west edge"
    expect {$y > $previous} "$name breaks the west order at y $y"
    set previous $y
    switch $layer {
      M4 {
        expect {[on_pitch $y 0.012 0.288]} "$name is off every sixth M4 track (y $y)"
      }
      M6 {
        expect {[on_pitch $y 0.016 0.384]} "$name is off every sixth M6 track (y $y)"
        foreach span $m6_straps {
          if {$low < [lindex $span 1] + 0.032 && $high > [lindex $span 0] - 0.032} {
            fail "$name at y $y is within spacing of an M6 strap"
          }
        }
      }
      default {
        fail "$name is on $layer, the west edge takes M4 and M6"
      }
    }
  }

  # South pins
  # M5 on every sixth track, clear of the M5 straps. West to east, scan_in[k] is followed at once by
  # scan_out[k] and the pairs come in chain order. The other pins keep their order, with clk in the middle
  # of the edge and cfg_clk next to it.
  set placed {}
  foreach name $south {
    if {![dict exists $seen $name]} {
      fail "$name has no pin"
      continue
    }
    lassign [dict get $seen $name] layer x y left low high
    expect {$low == 0.0} "$name is not on the south edge"
    expect {$layer eq "M5"} "$name is on $layer, the south edge takes M5"
    expect {[on_pitch $x 0.012 0.288]} "$name is off every sixth M5 track (x $x)"
    foreach span $m5_straps {
      if {$x - 0.012 < [lindex $span 1] + 0.024 && $x + 0.012 > [lindex $span 0] - 0.024} {
        fail "$name at x $x is within spacing of an M5 strap"
      }
    }
    lappend placed [list $x $name]
  }
  set sequence [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
  set xs [lsort -real [lmap entry $placed {lindex $entry 0}]]
  expect {[llength [lsort -unique -real $xs]] == [llength $xs]} "two south pins share an x"
  set others {}
  set pairs {}
  foreach name $sequence {
    if {$name in $scan_pairs} {
      lappend pairs $name
    } else {
      lappend others $name
    }
  }
  expect {$others eq $south_others} "the south pins other than scan break their order"
  expect {$pairs eq $scan_pairs} "the scan pins are not in pairs of scan_in and scan_out in chain order"
  for {set chain 0} {$chain < 16} {incr chain} {
    set index [lsearch -exact $sequence "scan_in\[$chain\]"]
    expect {$index >= 0 && [lindex $sequence [expr {$index + 1}]] eq "scan_out\[$chain\]"} \
      "scan_out\[$chain\] is not next to scan_in\[$chain\]"
  }
  set clock [lsearch -exact $sequence clk]
  expect {[lindex $sequence [expr {$clock + 1}]] eq "cfg_clk"} "cfg_clk is not next to clk"
  if {[dict exists $seen clk]} {
    set clock_x [lindex [dict get $seen clk] 1]
    expect {abs($clock_x - ($core_left + $core_right) / 2) < 3.0} \
      [format "clk at x %.3f is not in the middle of the south edge" $clock_x]
  }

  # Routing layers
  # Signals stay on M1 to M7, and the supplies reach M8 and M9 for the chip grid.
  set top_signal [$tech findLayer M7]
  expect {[setting MAX_ROUTING_LAYER] eq "M7"} "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
  expect {[[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] >= 1} "MIN_ROUTING_LAYER is not a routing layer"
  foreach variable {MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      expect {[[$tech findLayer $::env($variable)] getRoutingLevel] <= [$top_signal getRoutingLevel]} \
        "$variable is $::env($variable), above M7"
    }
  }
  dict for {name pin} $seen {
    expect {[[$tech findLayer [lindex $pin 0]] getRoutingLevel] <= [$top_signal getRoutingLevel]} \
      "$name pin is above M7"
  }
  set high_wires 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        incr high_wires
      }
    }
  }
  expect {$high_wires == 0} "$high_wires signal wire shapes above M7"
  foreach layer {M8 M9} {
    expect {[llength [strap_spans $block $layer]] > 0} "no supply straps on $layer"
  }

  utl::report [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f %%, %d SRAMs" \
    $die_width $die_height $core_width $core_height $utilization $count]
}

if {[catch run_checks message]} {
  puts "FLOORPLAN CHECK ERROR: $message"
  exit 1
}
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] of $checks checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $checks checks"
