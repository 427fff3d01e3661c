# Slice registers of a placed or routed pinega_bsu database against their bands and order
# Usage: SLICES_DB=file.odb openroad -no_init -exit scripts/check_slices.tcl

set failures {}
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

proc fail {message} {
  lappend ::failures $message
}

proc run_checks {} {
  if {![info exists ::env(SLICES_DB)] || ![file exists $::env(SLICES_DB)]} {
    error "SLICES_DB names no database"
  }
  read_db $::env(SLICES_DB)

  # Plan from the same columns as the placement, without placing
  set ::slices_check_only 1
  source [file join $::flow_dir slices.tcl]

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set row_height 0.27

  # Each register
  # A port register lies within a row of its pin, a band register inside its band. Both lie in their
  # column, which runs 8 um east of its line.
  set rows {}
  dict for {name entry} $slice_plan {
    lassign $entry column offset kind where y index
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is gone"
      continue
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$x < $core_left + $offset - 0.06 || $x > $core_left + $offset + 8.0} {
      fail [format "%s at x %.3f um is outside column %s" $name $x $column]
    }
    if {$kind eq "pin"} {
      if {$y < $bottom - $row_height || $y > $top + $row_height} {
        fail [format "%s at y %.3f um is off its pin %s at %.3f um" $name $bottom $where $y]
      }
      continue
    }
    lassign [dict get $::band_range $where] low high
    if {$top < $low - $row_height || $bottom > $high + $row_height} {
      fail [format "%s at y %.3f um is outside band %d (%.3f to %.3f um)" $name $bottom $where $low $high]
    }
    dict lappend rows [list $column $where] [list $index $bottom $name]
  }

  # Order
  # Inside a band and column the rows never fall from one bit to the next.
  dict for {slot members} $rows {
    set previous -1.0
    foreach member [lsort -integer -index 0 $members] {
      lassign $member index bottom name
      if {$bottom < $previous - 0.001} {
        fail [format "%s at y %.3f um breaks the order of column %s in band %d" $name $bottom {*}$slot]
      }
      set previous $bottom
    }
  }
  utl::report "slices: [dict size $slice_plan] registers in [dict size $rows] band columns"
}

if {[catch run_checks message]} {
  puts "SLICE CHECK ERROR: $message"
  exit 1
}
foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures] > 0} {
  puts "SLICE CHECK FAILED: [llength $failures] misses"
  exit 1
}
puts "SLICE CHECK PASSED"
