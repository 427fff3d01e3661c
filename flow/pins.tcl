# West and south pins on track multiples, clear of the power straps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Track positions between low and high that keep a pin the clearance away from a pair of straps. As in
# pdngen, the offset places the center of the first strap.
proc free_positions {offset pitch low high {straps {}} {strap_origin 0} {clearance 0}} {
  set positions {}
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  for {set track $first} {$offset + $track * $pitch <= $high} {incr track} {
    set position [expr {$offset + $track * $pitch}]
    if {$straps eq {}} {
      lappend positions [format %.3f $position]
      continue
    }
    lassign $straps strap_width strap_spacing strap_pitch strap_offset
    set blocked [expr {2 * $strap_width + $strap_spacing}]
    set phase [expr {fmod($position - $strap_origin - $strap_offset + $strap_width / 2, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $blocked + $clearance && $phase < $strap_pitch - $clearance} {
      lappend positions [format %.3f $position]
    }
  }
  return $positions
}

# West edge order, south to north
# Tags and handshakes, the report data, then one band per port and beam: in_data[64k +: 64] and
# bs_data[64k +: 64], each 64 bits as H I, H Q, V I and V Q, LSB first.
set head {}
foreach stream {in bs} {
  lappend head ${stream}_valid ${stream}_slot {*}[bits ${stream}_symbol 0 3] ${stream}_panel \
    {*}[bits ${stream}_carrier 0 1] {*}[bits ${stream}_subband 0 3]
}
lappend head rpt_valid rpt_ready {*}[bits rpt_data 0 63]
set bands {}
for {set band 0} {$band < 8} {incr band} {
  lappend bands [concat [bits in_data [expr {64 * $band}] [expr {64 * $band + 63}]] \
    [bits bs_data [expr {64 * $band}] [expr {64 * $band + 63}]]]
}

# West slots
# M4 every sixth track (0.288 um) and M6 every sixth track (0.384 um) between the M6 straps, merged by height.
# A pin takes the next free slot on either layer.
set m6_straps $::env(PDN_M6_STRAPS)
set slots {}
foreach y [free_positions 0.012 0.288 $core_bottom $core_top] {
  lappend slots [list $y M4]
}
foreach y [free_positions 0.016 0.384 $core_bottom $core_top $m6_straps $core_bottom 0.048] {
  lappend slots [list $y M6]
}
set slots [lsort -real -index 0 $slots]

# Band starts
# A band whose beam has a lane starts in the SRAM row of that lane, the lane bands of a row spread evenly over
# its height, so that each lane runs straight east to its SRAM. A band without a lane follows the band before
# it. Where the bands would run past the north end, a start is pulled south just far enough for the bands
# above it to fit. At six lanes that packs all eight bands against the top of the stack. The rows repeat the
# slot rule of the SRAM placement, and lanes serve beams as in the RTL (beam 4 is dropped first, then beam 3).
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
      [regexp {(?:u_lane_|g_lane\[)(\d+)} [string map {\\ {}} [$inst getName]] -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
set count [llength $lanes]
set lane_beam [dict get {8 {0 1 2 3 4 5 6 7} 7 {0 1 2 3 5 6 7} 6 {0 1 2 5 6 7}} $count]
set sram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set stack_top [expr {floor($core_top / 0.048) * 0.048}]
set band_row {}
for {set index 0} {$index < $count} {incr index} {
  dict set band_row [lindex $lane_beam $index] [expr {2 - ($count - 1 - $index) / 3}]
}
set band_size [llength [lindex $bands 0]]
set first_top_slot [expr {[llength $slots] - 8 * $band_size}]
if {$first_top_slot < [llength $head]} {
  utl::error FLW 925 "West edge: [llength $slots] slots for [expr {[llength $head] + 8 * $band_size}] pins."
}
set band_start {}
for {set band 0} {$band < 8} {incr band} {
  set start $core_bottom
  if {[dict exists $band_row $band]} {
    set row [dict get $band_row $band]
    set in_row 0
    set place 0
    dict for {other other_row} $band_row {
      if {$other_row == $row} {
        incr in_row
        if {$other < $band} {
          incr place
        }
      }
    }
    # SRAM rows stand 45 M4 pitches apart, as in flow/macros.tcl
    set row_bottom [expr {$stack_top - (3 - $row) * $sram_height - (2 - $row) * 45 * 0.048}]
    set start [expr {$row_bottom + $place * $sram_height / $in_row}]
  }
  set latest [lindex $slots [expr {$first_top_slot + $band * $band_size}] 0]
  dict set band_start $band [expr {min($start, $latest)}]
}

set pin_length 0.3
set order_file [open $::env(RESULTS_DIR)/pin_order.tsv w]
puts $order_file "# edge\torder\tpin\tlayer\tx_um\ty_um"
set slot 0
set order 0
set groups [list [list $core_bottom $head]]
for {set band 0} {$band < 8} {incr band} {
  lappend groups [list [dict get $band_start $band] [lindex $bands $band]]
}
foreach group $groups {
  lassign $group start names
  while {$slot < [llength $slots] && [lindex $slots $slot 0] < $start} {
    incr slot
  }
  foreach name $names {
    if {$slot >= [llength $slots]} {
      utl::error FLW 921 "West edge full at $name."
    }
    lassign [lindex $slots $slot] y layer
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary
    puts $order_file "west\t$order\t$name\t$layer\t0.000\t$y"
    incr slot
    incr order
  }
}
utl::info FLW 922 [format "West edge: %d pins from y %.3f to %.3f um" $order \
  [lindex $slots 0 0] [lindex $slots [expr {$slot - 1}] 0]]

# South edge, west to east
# Each chain runs out from the south edge and back (flow/scan.tcl), so scan_in[k] sits just west of
# scan_out[k], chain 0 at the west end. Chains 0 to 9 take the DFT zone in strips, each pair in the middle
# of its strip as the flops of release 1.0 (run 12) were placed. Chains 10 to 15 reach the lanes and the
# selector through the gap between the south flops and the selector strip, and are spread evenly from x = 48
# to 77 um. East of x = 86 um the nearest flops stand about 64 um up, past what a port link may take.
# The other pins keep their order: clk in the free slot nearest the middle of the edge, cfg_clk next to it on
# the east, scan_en and rst_n in the free slots just west of clk, and the rest of the register port spread
# over the free slots east of cfg_clk.
# Pins go on every sixth M5 track between the M5 straps. With a south row of SRAMs they keep to the logic
# zone west of the SRAM columns, because the SRAM grid's own M5 straps stand in the way of a pin under that
# row. Two high, the whole edge is free.
set scan_pairs {2.4 4.2 7.4 11.9 16.4 20.9 25.4 29.9 35.0 40.2 47.9 53.8 59.6 65.4 71.3 77.1}
set register_port [concat cfg_rst_n cfg_req cfg_write [bits cfg_addr 0 7] [bits cfg_wdata 0 31] cfg_ack \
  [bits cfg_rdata 0 31]]
set sram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
if {$count > 6} {
  set south_right [expr {$core_right - 3 * $sram_width - 21.0 - 2.0}]
} else {
  set south_right [expr {$core_right - 2.0}]
}
set columns [free_positions 0.012 0.288 [expr {$core_left + 2.0}] $south_right \
  $::env(PDN_M5_STRAPS) $core_left 0.036]
set pin_count [expr {2 * [llength $scan_pairs] + 4 + [llength $register_port]}]
if {[llength $columns] < $pin_count} {
  utl::error FLW 924 "South edge: [llength $columns] slots for $pin_count pins."
}

proc nearest_column {columns x} {
  set best 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs([lindex $columns $index] - $x) < abs([lindex $columns $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# Scan pairs
set taken {}
set next 0
for {set chain 0} {$chain < [llength $scan_pairs]} {incr chain} {
  set x [lindex $scan_pairs $chain]
  set index [expr {max($next, [nearest_column $columns $x])}]
  if {$index + 1 >= [llength $columns]} {
    utl::error FLW 926 "South edge: no slot pair for chain $chain."
  }
  dict set taken $index "scan_in\[$chain\]"
  dict set taken [expr {$index + 1}] "scan_out\[$chain\]"
  set next [expr {$index + 2}]
  set pair_x($chain) [lindex $columns $index]
}

# Clocks, resets and the register port in the slots left
set free {}
for {set index 0} {$index < [llength $columns]} {incr index} {
  if {![dict exists $taken $index]} {
    lappend free $index
  }
}
set middle [expr {($core_left + $core_right) / 2}]
set free_columns [lmap index $free {lindex $columns $index}]
set clock_slot [nearest_column [lrange $free_columns 0 end-1] $middle]
if {$clock_slot < 2} {
  utl::error FLW 927 "South edge: no free slots west of clk."
}
foreach name {scan_en rst_n clk cfg_clk} offset {-2 -1 0 1} {
  dict set taken [lindex $free [expr {$clock_slot + $offset}]] $name
}
set east_free [lrange $free [expr {$clock_slot + 2}] end]
if {[llength $east_free] < [llength $register_port]} {
  utl::error FLW 924 "South edge: [llength $east_free] slots east of cfg_clk for [llength $register_port] pins."
}
set step [expr {double([llength $east_free]) / [llength $register_port]}]
set order 0
foreach name $register_port {
  dict set taken [lindex $east_free [expr {int($order * $step)}]] $name
  incr order
}

set order 0
foreach index [lsort -integer [dict keys $taken]] {
  set name [dict get $taken $index]
  set x [lindex $columns $index]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  puts $order_file "south\t$order\t$name\tM5\t$x\t0.000"
  incr order
}
utl::info FLW 928 [format "South edge: %d pins, scan pairs from x %.3f to %.3f um, clk at %.3f um" $order \
  $pair_x(0) $pair_x([expr {[llength $scan_pairs] - 1}]) [lindex $free_columns $clock_slot]]
close $order_file

# Every port must have a pin now, or the stock placer would add one anywhere
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [llength [$term getBPins]] == 0} {
    utl::error FLW 923 "Port [$term getName] has no pin."
  }
}
