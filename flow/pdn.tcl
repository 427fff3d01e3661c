# Power grid from the M1 and M2 rails up to the chip grid on M8 and M9

proc add_straps {grid layer straps} {
  lassign $straps width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Resistance of M8 and M9
# The platform gives them none, which stops the drop analysis (PSM-0021). The values are the extraction
# rules' and are kept in the database for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_straps core M5 $::env(PDN_M5_STRAPS)
add_straps core M6 $::env(PDN_M6_STRAPS)
add_straps core M7 $::env(PDN_M7_STRAPS)
add_straps core M8 $::env(PDN_M8_STRAPS)
add_straps core M9 $::env(PDN_M9_STRAPS)

# Vias
# V6 and V8 arrays are spread out, since pdngen's default arrays break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross the SRAM's M4 supply bars and keep at least 0.9 um from the pin edge, whichever way the
# SRAM faces.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Bump feeds for the static drop analysis
# The chip's bumps are 16 um pads, VDD and VSS alternating every 25 um in both directions, so each rail
# has a 50 um pitch, staggered, centered on the block. Each pad feeds its rail at points 4 um apart along
# every M9 strap of that rail under the pad. pdngen centers the first strap of a set on the offset and
# starts with VSS, which gives the strap positions without reading the grid back.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
lassign $::env(PDN_M9_STRAPS) width spacing pitch offset
set strap_x {VSS {} VDD {}}
for {set x [expr {[$core xMin] / double($dbu) + $offset}]} {$x + $width / 2 <= [$core xMax] / double($dbu)} \
    {set x [expr {$x + $pitch}]} {
  dict lappend strap_x VSS $x
  if {$x + $width + $spacing + $width / 2 <= [$core xMax] / double($dbu)} {
    dict lappend strap_x VDD [expr {$x + $width + $spacing}]
  }
}
set strap_bottom [expr {[$core yMin] / double($dbu) + 0.5}]
set strap_top [expr {[$core yMax] / double($dbu) - 0.5}]
set points {VDD {} VSS {}}
set reach_x [expr {int(ceil(([$die xMax] - [$die xMin]) / 2.0 / $dbu / 25.0))}]
set reach_y [expr {int(ceil(([$die yMax] - [$die yMin]) / 2.0 / $dbu / 25.0))}]
for {set i [expr {-$reach_x}]} {$i <= $reach_x} {incr i} {
  for {set j [expr {-$reach_y}]} {$j <= $reach_y} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set pad_x [expr {$die_center_x + 25.0 * $i}]
    set pad_y [expr {$die_center_y + 25.0 * $j}]
    foreach x [dict get $strap_x $net] {
      if {abs($x - $pad_x) > 8.0} {
        continue
      }
      foreach step {-6 -2 2 6} {
        set y [expr {$pad_y + $step}]
        if {$y >= $strap_bottom && $y <= $strap_top} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# \[power\] sources of pinega_bsu: 16 um bumps, 50 um pitch per rail, staggered"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]"
}
close $sources
