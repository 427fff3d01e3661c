# Route of a functional ECO's changed nets on a routed block
# Reads ECO_ROUTE_DB and the nets named in ECO_ROUTE_NETS, routes only those nets, and writes ECO_ROUTE_OUT,
# in which every other net keeps its wires as they were. ECO_ROUTE_WORK holds the scratch files.
#
# A detailed route that keeps every other net as a routed net holds all of them in each worker: on run 09's
# block it took 26.4 GB at 20 % of its first pass. So the block goes as DEF to a scratch session, in which
# every other net is held: it becomes a special net with its wires as special wires. The routers see those
# as fixed shapes and route only the listed nets. The new wiring comes back as a DEF of those nets alone,
# and a check session then looks for rule breaks around it. A held net that a new cell or a new wire breaks
# a rule with is routed again too, in a new round.

set script [file normalize [info script]]
set flow_dir [file dirname $script]

# Shapes of a routed wire: {box layer x1 y1 x2 y2} for segments and patches, {via via x y} for vias
# The walk follows odb's own wire decoding (dbWireShapeItr, which Tcl cannot reach), so that each segment,
# via and patch gives the same box. The decoder's getRect needs integer references that Tcl cannot pass,
# so patches are read from the raw wire.
proc wire_shapes {wire} {
  set block [$wire getBlock]
  set tech [$block getTech]
  set shape [odb::new_dbShape]
  set shapes {}
  set length [$wire length]
  set index 0
  set points 0
  set has_width 0
  set junctions {}
  while {$index < $length} {
    set at $index
    set opcode [$wire getOpcode $index]
    set operand [$wire getData $index]
    incr index
    switch [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        # path, short or virtual wire: a layer
        set layer [odb::dbTechLayer_getTechLayer $tech $operand]
        set points 0
        set half [expr {[$layer getWidth] / 2}]
      }
      2 {
        # junction: back to an earlier point
        lassign [dict get $junctions $operand] x y layer
        set ext 0
        set has_ext 0
        set points 0
        set half [expr {[$layer getWidth] / 2}]
      }
      3 {
        # non-default width
        if {$opcode & 0x80} {
          set rule [odb::dbTechLayerRule_getTechLayerRule $block $operand]
        } else {
          set rule [odb::dbTechLayerRule_getTechLayerRule $tech $operand]
        }
        set half [expr {[$rule getWidth] / 2}]
        set has_width 1
      }
      4 - 5 {
        # point: a new x, a new y, or both at the start of a path
        if {($opcode & 0x1f) == 4} {
          set next_x $operand
          if {$points == 0} {
            set opcode [$wire getOpcode $index]
            set next_y [$wire getData $index]
            incr index
          } else {
            set next_y $y
          }
        } else {
          set next_x $x
          set next_y $operand
        }
        set next_ext 0
        set next_has_ext 0
        if {$opcode & 0x80} {
          set next_ext [$wire getData $index]
          set next_has_ext 1
          incr index
        }
        if {[incr points] > 1} {
          $shape setSegment $x $y $ext $has_ext $next_x $next_y $next_ext $next_has_ext $half $half $layer
          set box [$shape getBox]
          lappend shapes [list box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set x $next_x
        set y $next_y
        set ext $next_ext
        set has_ext $next_has_ext
      }
      6 {
        # colinear point: an extension, or a square of the wire's width
        incr points
        if {$opcode & 0x80} {
          set ext $operand
          set has_ext 1
        } elseif {$has_ext} {
          set ext 0
          set has_ext 0
        } elseif {$points > 1} {
          $shape setSegment $x $y $ext $has_ext $x $y 0 0 $half $half $layer
          set box [$shape getBox]
          lappend shapes [list box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      7 - 8 {
        # block via or technology via
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block $operand]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $operand]
        }
        set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        if {!$has_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set ext 0
        set has_ext 0
        lappend shapes [list via $via $x $y]
      }
      14 {
        # patch, relative to the last point
        set x1 [expr {$x + $operand}]
        set y1 [expr {$y + [$wire getData $index]}]
        set x2 [expr {$x + [$wire getData [expr {$index + 1}]]}]
        set y2 [expr {$y + [$wire getData [expr {$index + 2}]]}]
        incr index 3
        lappend shapes [list box $layer $x1 $y1 $x2 $y2]
      }
    }
    if {[info exists x] && [info exists layer]} {
      dict set junctions $at [list $x $y $layer]
    }
  }
  odb::delete_dbShape $shape
  return $shapes
}

# A held net: its wires become special wires, which the routers take as fixed shapes
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Boxes of a wire shape, each {layer x1 y1 x2 y2}
proc shape_boxes {shape} {
  if {[lindex $shape 0] eq "box"} {
    return [list [lrange $shape 1 end]]
  }
  lassign $shape kind via x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Pin and obstruction boxes of a cell above the first routing layer, each {layer x1 y1 x2 y2 net}, with
# the net of a pin's terminal and none for an obstruction
proc cell_boxes {inst} {
  set master [$inst getMaster]
  set lowest [[[[$inst getBlock] getTech] findRoutingLayer 1] getNumber]
  set boxes [lmap box [$master getObstructions] {list $box ""}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list $box $name]
      }
    }
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set placed {}
  foreach pair $boxes {
    lassign $pair box net
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getNumber] <= $lowest} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
      R0 { set corners [list $x1 $y1 $x2 $y2] }
      MX { set corners [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
      MY { set corners [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
      R180 { set corners [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
      default { error "eco route: [$inst getName] has orientation [$inst getOrient]" }
    }
    lassign $corners x1 y1 x2 y2
    lappend placed [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $net]
  }
  return $placed
}

proc read_names {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

proc held {net routed} {
  expr {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed [$net getName]]}
}

# A held shape on M1 to M3, where the pins of the cells are reached
proc low_box {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    set layer [$via getBottomLayer]
  } else {
    set layer [$sbox getTechLayer]
  }
  expr {[$layer getRoutingLevel] <= 3}
}

proc overlaps {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

foreach variable {ECO_ROUTE_DB ECO_ROUTE_NETS ECO_ROUTE_OUT ECO_ROUTE_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco route: $variable is not set"
  }
}
set work $::env(ECO_ROUTE_WORK)

# Scratch session
if {[info exists ::env(ECO_ROUTE_SESSION)] && $::env(ECO_ROUTE_SESSION) eq "scratch"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  # The global router keeps a clock net off the clock layers when it drives a register's clock pin, and
  # only Liberty tells those pins.
  suppress_message STA 1212
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_def $work/patched.def
  set block [ord::get_db_block]

  set routed {}
  foreach name [read_names $work/nets.txt] {
    dict set routed $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    hold_net $net
    incr held
  }
  puts "eco route: $held nets held as special wires, [dict size $routed] to route"

  source $flow_dir/global_route.tcl
  global_route -congestion_iterations 30 -congestion_report_file $work/congestion.rpt -verbose

  # A held wire can cover every access to a new cell's pin, which stops the route with DRT-1231 or leaves
  # a short with that wire. The session then names the held nets there, in release.txt, and the main
  # session routes them too.
  utl::teeStringBegin
  # Violations against held wires cannot be mended by more iterations, so a round stops early and the held
  # nets in them are released for the next round.
  set droute_args [list -output_drc $work/route_drc.rpt -verbose 1]
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    lappend droute_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  set failed [catch {detailed_route {*}$droute_args} message]
  set route_log [utl::teeStringEnd]
  set release {}
  if {$failed} {
    if {![string match *DRT-1231* "$message $route_log"]} {
      error $message
    }
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list \\ {}] $owner]]
      }
      if {$inst eq "NULL"} continue
      set cell [$inst getBBox]
      foreach net [$block getNets] {
        if {![held $net $routed]} continue
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[low_box $sbox] && [overlaps $sbox $cell]} {
              dict set release [$net getName] 1
            }
          }
        }
      }
    }
    puts "eco route: detailed route stopped ($message); held nets over the pins: [dict keys $release]"
  } else {
    set violations [detailed_route_num_drvs]
    puts "eco route: $violations router violations"
    if {$violations > 0} {
      set handle [open $work/route_drc.rpt]
      foreach {word name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [held $net $routed]} {
          dict set release $name 1
        }
      }
      close $handle
      set message "$violations router violations, listed in $work/route_drc.rpt"
    }
  }
  if {$failed || $violations > 0} {
    set file [open $work/release.txt w]
    puts $file [join [dict keys $release] \n]
    close $file
    error "eco route: $message"
  }

  set open {}
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "eco route: [llength $open] listed nets without wires: [lrange $open 0 19]"
  }
  write_def $work/routed.def
  exit
}

# Check session
# The router does not check its new wires against every rule of a held net's shapes: in the trial, two
# corner spacings to held wires passed it and broke the rule once all nets were routed nets again. So the
# spliced block is checked around the new wires, in boxes of 20 um.
if {[info exists ::env(ECO_ROUTE_SESSION)] && $::env(ECO_ROUTE_SESSION) eq "check"} {
  read_db $work/check.odb
  set block [ord::get_db_block]
  set handle [open $work/check_boxes.txt]
  set boxes [split [string trim [read $handle]] \n]
  close $handle
  set report [open $work/check.rpt w]
  set index 0
  foreach box $boxes {
    drt::check_drc -box $box -output_file $work/check_box.rpt -marker_name eco_check_[incr index]
    set handle [open $work/check_box.rpt]
    puts -nonewline $report [read $handle]
    close $handle
  }
  close $report
  puts "eco route: [llength $boxes] boxes checked"
  exit
}

# Main session
foreach file [list $::env(ECO_ROUTE_DB) $::env(ECO_ROUTE_NETS)] {
  if {![file isfile $file]} {
    error "eco route: $file does not exist"
  }
}
file mkdir $work
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

# Listed nets
# Their old wires, if any are left, are taken up. A net with a single pin needs no wire.
set names [read_names $::env(ECO_ROUTE_NETS)]
if {[llength $names] == 0} {
  error "eco route: $::env(ECO_ROUTE_NETS) names no net"
}
set missing {}
set supplies {}
set taken_up 0
set single {}
set listed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken_up
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    lappend single $name
  }
  dict set listed $name $net
}
if {[llength $missing] > 0} {
  error "eco route: [llength $missing] listed nets are not in the block: [lrange $missing 0 19]"
}
if {[llength $supplies] > 0} {
  error "eco route: listed nets are supply or special nets: $supplies"
}
puts "eco route: [dict size $listed] nets to route, $taken_up of them still had wires, [llength $single] with one pin"

# Held wires on the cells
# The routers take held wires and cells both as fixed, so they never check one against the other: in the
# trial, a new flop's M2 obstruction lay across two held wires and only sign-off found the shorts. So every
# net whose wires come closer than a layer's spacing to a pin or an obstruction of a standard cell on a
# listed net is routed again too. The cells that stood there before keep that spacing already, and a net's
# own pins do not count. Macros are left out: their obstructions cover their pins, which wires reach.
set bin 1000
set cells {}
foreach net [dict values $listed] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict set cells [$inst getName] $inst
    }
  }
}
set watched {}
foreach inst [dict values $cells] {
  foreach box [cell_boxes $inst] {
    lassign $box layer x1 y1 x2 y2 net
    set space [$layer getSpacing]
    set box [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}] \
      $net [$inst getName]]
    for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
      for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
        dict lappend watched "[$layer getName] $i $j" $box
      }
    }
  }
}
set near {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      set layer [$layer getName]
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          if {![dict exists $watched "$layer $i $j"]} continue
          foreach cell [dict get $watched "$layer $i $j"] {
            lassign $cell cx1 cy1 cx2 cy2 owner inst
            if {$owner ne $name && $x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
              dict set near $name $inst
            }
          }
        }
      }
    }
  }
}
set placed_cells {}
foreach name [dict keys $cells] {
  dict set placed_cells [string map {\\ {}} $name] 1
}
dict for {name inst} $near {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  dict set listed $name $net
}
puts "eco route: [dict size $near] nets have wires on the cells of the listed nets and are routed again:\
  [lrange [dict keys $near] 0 19]"

# Rounds
# Each round routes the pending nets in the scratch session, splices their wiring into the block and checks
# it. The first round takes every listed net, and a later one only the nets that the round before named,
# while the nets routed and checked so far are held with their new wires. A net that the router names, or
# that a check mark pairs with a pending net, is pending in the next round, together with that pending net,
# so that the router sees both as routed nets. ECO_ROUTE_ROUNDS rounds at most (8 by default).
set released [dict keys $near]
set pending $listed
set partners {}
set round 0
set max_rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 8}]
while {1} {
  incr round
  set file [open $work/nets.txt w]
  puts $file [join [dict keys $pending] \n]
  close $file
  write_def $work/patched.def
  file delete $work/release.txt

  set ::env(ECO_ROUTE_SESSION) scratch
  set failed [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  } message]
  unset ::env(ECO_ROUTE_SESSION)
  set next {}
  if {$failed} {
    if {[file exists $work/route_drc.rpt]} {
      file rename -force $work/route_drc.rpt $work/route_drc_$round.rpt
    }
    if {[file exists $work/release.txt]} {
      foreach name [read_names $work/release.txt] {
        dict set next $name 1
      }
    }
    if {[dict size $next] == 0} {
      error "eco route: the scratch session failed in round $round ($message), see its log above"
    }
    foreach name [dict keys $pending] {
      dict set next $name 1
    }
  } else {
    # New wiring back into the block
    # read_def -incremental takes only components and pins, and drops a NETS section without a word. The
    # floorplan mode reads nets and their wiring into the existing block, so the DEF holds the header, the
    # vias that the router made and the block does not have yet, and the pending nets.
    set known {}
    foreach via [$block getVias] {
      dict set known [$via getName] 1
    }
    set input [open $work/routed.def]
    set output [open $work/splice.def w]
    set section header
    set vias {}
    set nets {}
    set keep 0
    while {[gets $input line] >= 0} {
      set words [split [string trim $line]]
      if {$section eq "header"} {
        if {[lindex $words 0] in {VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS}} {
          puts $output $line
        } elseif {[lindex $words 0] in {VIAS NETS}} {
          set section [lindex $words 0]
        }
        continue
      }
      if {[lindex $words 0] eq "END"} {
        set section header
        continue
      }
      if {[lindex $words 0] eq "-"} {
        set name [lindex $words 1]
        set keep [expr {$section eq "VIAS" ? ![dict exists $known $name] : [dict exists $pending $name]}]
      }
      if {$keep && $section eq "VIAS"} {
        lappend vias $line
      } elseif {$keep} {
        lappend nets $line
      }
    }
    close $input
    if {[llength $vias] > 0} {
      puts $output "VIAS [llength [lsearch -all $vias {    - *}]] ;\n[join $vias \n]\nEND VIAS"
    }
    puts $output "NETS [llength [lsearch -all $nets {    - *}]] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
    close $output
    read_def -floorplan_initialize $work/splice.def

    set open {}
    foreach name [dict keys $pending] {
      if {[[dict get $pending $name] getWire] eq "NULL" && $name ni $single} {
        lappend open $name
      }
    }
    if {[llength $open] > 0} {
      error "eco route: [llength $open] listed nets came back without wires: [lrange $open 0 19]"
    }

    # Check around the new wires
    # Marks of one net alone, or between pending nets, are the router's own, which it has passed. A mark
    # between a held wire and a cell of a listed net names no pending net: in run 16 an M2 corner spacing
    # between a held clock leaf and a new flop's obstruction passed here and failed sign-off. So a cell of
    # a listed net counts as pending.
    set size 20000
    set cells {}
    foreach net [dict values $pending] {
      if {[$net getWire] eq "NULL"} continue
      foreach shape [wire_shapes [$net getWire]] {
        foreach box [shape_boxes $shape] {
          lassign $box layer x1 y1 x2 y2
          for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
            for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
              dict set cells "$i $j" 1
            }
          }
        }
      }
    }
    set file [open $work/check_boxes.txt w]
    foreach cell [dict keys $cells] {
      lassign $cell i j
      puts $file [list [expr {$i * $size - 1000}] [expr {$j * $size - 1000}] \
        [expr {($i + 1) * $size + 1000}] [expr {($j + 1) * $size + 1000}]]
    }
    close $file
    write_db $work/check.odb
    set ::env(ECO_ROUTE_SESSION) check
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    unset ::env(ECO_ROUTE_SESSION)
    file rename -force $work/check.rpt $work/check_$round.rpt

    set handle [open $work/check_$round.rpt]
    set marks [regexp -all -inline {srcs:[^\n]*} [read $handle]]
    close $handle
    set paired 0
    foreach mark $marks {
      # split keeps the escapes of bus indices in the names
      set words [split [string range $mark 5 end]]
      set names [lmap word $words {
        expr {[string match net:* $word] ? [string range $word 4 end] : [continue]}
      }]
      set insts {}
      foreach word $words {
        if {[string match inst:* $word]} {
          lappend insts [string range $word 5 end]
        } elseif {[string match iterm:* $word]} {
          lappend insts [string range $word 6 [expr {[string last / $word] - 1}]]
        }
      }
      set routed [lmap name $names {expr {[dict exists $pending $name] ? $name : [continue]}}]
      set others [lmap name $names {expr {[dict exists $pending $name] ? [continue] : $name}}]
      set on_cells [lmap name $insts {
        expr {[dict exists $placed_cells [string map {\\ {}} $name]] ? $name : [continue]}
      }]
      if {([llength $routed] == 0 && [llength $on_cells] == 0) || [llength $others] == 0} continue
      incr paired
      foreach name $names {
        dict set next $name 1
        foreach other $names {
          if {$other ne $name} {
            dict set partners $name $other 1
          }
        }
      }
    }
    # A net that meets a held net again after its partner was routed goes on with every partner it has
    # had. Pairs alone went back and forth in the larger trial (beam_v[190] with two nets in turn) until
    # the rounds ran out.
    foreach name [dict keys $next] {
      if {[dict exists $partners $name]} {
        foreach other [dict keys [dict get $partners $name]] {
          dict set next $other 1
        }
      }
    }
    puts "eco route: round $round, [llength $marks] marks around the new wires, $paired between a new wire and\
      a held one"
    if {[dict size $next] == 0} break
  }

  if {$round >= $max_rounds} {
    write_db $work/unfinished.odb
    error "eco route: after $round rounds [dict size $next] nets still to route again: [lrange [dict keys $next] 0 19];\
      the block as it stands is $work/unfinished.odb"
  }
  set pending {}
  foreach name [dict keys $next] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set pending $name $net
    if {![dict exists $listed $name]} {
      dict set listed $name $net
      lappend released $name
    }
  }
  puts "eco route: round $round, [dict size $pending] nets to route in the next round: [lrange [dict keys $pending] 0 19]"
}

set file [open $work/released.txt w]
puts $file [join $released \n]
close $file
puts "eco route: [expr {[dict size $listed] - [llength $single]}] nets routed in $round rounds,\
  [llength $released] of them released from the held wires"
write_db $::env(ECO_ROUTE_OUT)
