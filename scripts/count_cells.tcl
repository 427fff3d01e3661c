# Cell count of a database, for openroad: CELL_COUNT_DB in, CELL_COUNT_REPORT out

read_db $::env(CELL_COUNT_DB)

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cells 0
set flops 0
set scan_flops 0
set latches 0
set clock_gates 0
set srams 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr srams
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[string match *_SL $name]} { incr slvt }
  switch -regexp -- $name {
    {^SDF} { incr flops; incr scan_flops }
    {^(DFF|ASYNC_DFF)} { incr flops }
    {^(DHL|DLL)} { incr latches }
    {^ICG} { incr clock_gates }
  }
}
if {$cells == 0} {
  error "count_cells: no standard cells in $::env(CELL_COUNT_DB)"
}

set report [open $::env(CELL_COUNT_REPORT) w]
puts $report "database      [file tail $::env(CELL_COUNT_DB)]"
puts $report "cells         $cells (no taps or fill)"
puts $report "cell area     [format %.1f $area] um2"
puts $report "flops         $flops ($scan_flops scan)"
puts $report "latches       $latches"
puts $report "clock gates   $clock_gates"
puts $report "SRAMs         $srams"
puts $report "SLVT share    [format %.1f [expr {100.0 * $slvt / $cells}]] %"
close $report
puts [exec cat $::env(CELL_COUNT_REPORT)]
