# Placement of ECO cells into a routed, filled block
# Sourced by the functional ECO's stages. Only the given cells move. Every other cell is locked, and the fill
# and decap cells go back under their own names and places, except where an ECO cell now stands, so that the
# start cells stay as they were.

proc eco_overlaps {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

proc eco_legalize {block cells prefix} {
  set spacers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend spacers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  # Lock the start cells around the legalizer
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  # Fill and decap back in place, then new fill in what the ECO cells left open
  set db [ord::get_db]
  set kept 0
  set dropped {}
  foreach spacer $spacers {
    lassign $spacer name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set clash 0
    foreach cell $cells {
      if {[eco_overlaps $box [$cell getBBox]]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      lappend dropped $name
      odb::dbInst_destroy $inst
    } else {
      incr kept
    }
  }
  # The legalizer's grid predates the fill put back, so filler_placement would fill over it. The gaps lie
  # only where taken-out fill stood, and are filled here, widest filler first.
  set fillers {}
  foreach name $::env(FILL_CELLS) {
    if {[string match *_R $name]} {
      set master [$db findMaster $name]
      lappend fillers [list [$master getWidth] $master]
    }
  }
  set fillers [lsort -integer -decreasing -index 0 $fillers]
  set added 0
  set new_fill {}
  foreach spacer $spacers {
    lassign $spacer name master x y orient
    if {$name ni $dropped} continue
    set width [[$db findMaster $master] getWidth]
    set free [list [list $x [expr {$x + $width}]]]
    # Taken-out fill overlaps only the cells placed here and the fillers added so far.
    foreach inst [concat $cells $new_fill] {
      set box [$inst getBBox]
      if {[$box yMin] > $y || [$box yMax] <= $y} continue
      set left {}
      foreach span $free {
        lassign $span from to
        if {[$box xMax] <= $from || [$box xMin] >= $to} {
          lappend left $span
          continue
        }
        if {[$box xMin] > $from} { lappend left [list $from [$box xMin]] }
        if {[$box xMax] < $to} { lappend left [list [$box xMax] $to] }
      }
      set free $left
    }
    foreach span $free {
      lassign $span from to
      while {$from < $to} {
        set placed 0
        foreach filler $fillers {
          lassign $filler filler_width filler_master
          if {$from + $filler_width <= $to} {
            set inst [odb::dbInst_create $block $filler_master ${prefix}[incr added]]
            lappend new_fill $inst
            $inst setOrient $orient
            $inst setLocation $from $y
            $inst setPlacementStatus PLACED
            incr from $filler_width
            set placed 1
            break
          }
        }
        if {!$placed} {
          error "eco place: a gap of [expr {$to - $from}] dbu at ($from, $y) fits no filler"
        }
      }
    }
  }
  check_placement -verbose
  puts "eco place: [llength $cells] cells legalized, $kept fill and decap cells kept, [llength $dropped] taken out, $added fillers added"
  return $dropped
}
