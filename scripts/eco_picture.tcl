# Layout picture of the ECO block (openroad, QT_QPA_PLATFORM=offscreen)
# PICTURE_DB names the database, PICTURE_PNG the picture and PICTURE_CELLS the files that list the ECO's
# cells, one name first on each line. The ECO's cells are drawn in red, all other cells as usual.
read_db $::env(PICTURE_DB)
set names {}
foreach path $::env(PICTURE_CELLS) {
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split $line " "]
    if {[llength $words] >= 2 && [lindex $words 1] ne "removed"} {
      lappend names [lindex $words 0]
    }
  }
  close $file
}
if {![llength $names]} {
  error "eco picture: no cells listed in $::env(PICTURE_CELLS)"
}
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/*" visible false

  # Glob patterns, so a bus bit's escaped brackets match as any character
  foreach name $names {
    select -name [string map {\\[ ? \\] ?} $name] -type Inst -highlight 4
  }
  save_image -resolution 0.3 $::env(PICTURE_PNG)
  exit
} false
