# Hand-off views of the final database: the layout views, or the timing views of one corner

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set database $::env(HANDOFF_DB)
if {![file exists $database]} {
  error "handoff: no database $database"
}
read_db $database
set design [[ord::get_db_block] getName]

if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Netlists
  # The plain netlist leaves out taps, fill and decaps, which have no logic. The one with supplies keeps
  # every cell, since decaps are devices in the layout.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
} else {
  # Libraries of this corner alone
  # With both corners loaded, write_timing_model gives the fast view the slow clock to output.
  if {$view ni {slow fast}} {
    error "handoff: unknown view $view"
  }
  define_corners $view
  source $::env(PLATFORM_TCL)
  foreach library $::env([string toupper $view]_LIB_FILES) {
    read_liberty -corner $view $library
  }

  # Parasitics
  # The kit has one set of extraction rules, so both corners are extracted alike.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/${design}_$view.spef
  read_spef -corner $view $out/${design}_$view.spef

  # Constraints without port drivers
  # write_timing_model counts a port's driving cell into every arc from that port, and the chip times its
  # own drivers, so the view is made from a copy of the functional constraints without them.
  set source [open $::env(HANDOFF_SDC)]
  set lines [split [read $source] "\n"]
  close $source
  set constraints $::env(OBJECTS_DIR)/handoff_${view}.sdc
  set copy [open $constraints w]
  set drivers 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr drivers
      continue
    }
    if {[string match *set_driving_cell* $line] && ![regexp {^\s*#} $line]} {
      error "handoff: cannot drop the driver in '$line'"
    }
    puts $copy $line
  }
  close $copy
  puts "handoff: $drivers driving cells left out of [file tail $::env(HANDOFF_SDC)]"

  set ::clock_tree_built 1
  read_sdc $constraints

  write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
}
