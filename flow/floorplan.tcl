# Block outline from the target cell area

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# SRAMs in the netlist
set sram_master fakeram_256x128
set sram_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $sram_master} {
    utl::error FLW 901 "Unexpected macro [$master getName] ([$inst getName])."
  }
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $sram_width * $sram_height}]
  incr sram_count
}
if {$sram_count < 6 || $sram_count > 8} {
  utl::error FLW 902 "Found $sram_count $sram_master instances, expected 6 to 8."
}

# Core of 2:1 at the target utilization
# Taps are counted as one per 25 um of row plus four end caps, since the SRAM columns cut many rows in two.
set cell_area $::env(FLOORPLAN_CELL_AREA)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set tap_area [expr {0.108 * $row_height}]
set core_width 0.0
set core_height 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * ($core_width / 25.0 + 4)}]
  set filled [expr {$cell_area + $taps * $tap_area + $macro_area}]
  set core_width [expr {sqrt($filled / $utilization / 2.0)}]
  set core_height [expr {2.0 * $core_width}]
}

# Width on whole row pairs, so that both sides stay on the site and row grids
set core_width [expr {round($core_width / (2 * $row_height)) * 2 * $row_height}]
set core_height [expr {2.0 * $core_width}]

# SRAM stack
# Three SRAMs high from seven lanes on, two high at six.
set sram_rows [expr {$sram_count > 6 ? 3 : 2}]
set stack_height [expr {$sram_rows * $sram_height}]
if {$core_height < $stack_height + 1.0} {
  utl::error FLW 903 "Core height [format %.2f $core_height] um holds no stack of $sram_rows SRAMs\
    ($stack_height um): change LANES or the SRAM arrangement."
}
set channels [expr {3 * $sram_width + 14.0 + 21.0}]
utl::info FLW 904 "Logic zone west of the SRAM channels: [format %.2f [expr {$core_width - $channels}]] um."

# Die with a margin of 1.08 um west and east and twice that south and north, so that it stays 2:1
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 4 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin [expr {2 * $margin}] \
  [expr {$margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 905 [format "%d SRAMs (%.0f um2), cells %.0f um2, taps about %.0f um2" \
  $sram_count $macro_area $cell_area [expr {$taps * $tap_area}]]
utl::info FLW 906 [format "Core %.2f x %.2f um at %.1f %%, die %.2f x %.2f um" $core_width $core_height \
  [expr {100.0 * $filled / ($core_width * $core_height)}] $die_width $die_height]
