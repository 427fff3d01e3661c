# Targets that signoff does not measure, on a placed, clock-tree or routed database
# Usage: make check-targets [TARGETS_DB=file.odb TARGETS_STAGE=place|cts|route TARGETS_CHAINS=file]

set results {}

proc result {verdict target figure} {
  lappend ::results [list $verdict $target $figure]
  puts [format "%-4s %-22s %s" $verdict $target $figure]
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

proc read_database {} {
  set database [setting TARGETS_DB]
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
  set ::dbu [$::tech getDbUnitsPerMicron]
}

# Clock figures of one corner
# Runs in a session of its own with only that corner's libraries, as signoff times them, and without the
# on-chip variation derate. The specification sets no skew limit. We hold each clock's skew over its flops
# to 10 % of its period at both corners, because the hold repair pays for skew in buffers (run 04) and
# setup loses it on paths between branches. The SRAMs are clocked ahead of their lane registers on
# purpose, so their clock pins are reported and not judged.
proc clock_figures {corner} {
  read_database
  define_corners $corner
  source $::env(PLATFORM_TCL)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  if {[info exists ::env(TARGETS_SPEF)]} {
    read_spef -corner $corner $::env(TARGETS_SPEF)
  } else {
    if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
      source $::env(LAYER_PARASITICS_FILE)
    } else {
      source $::env(PLATFORM_DIR)/setRC.tcl
    }
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc [setting TARGETS_SDC]
  unset_timing_derate

  foreach clock {clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {0.1 * $period}]
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      lappend latencies [get_property $pin arrival_max_rise]
    }
    if {[llength $latencies] == 0} {
      error "no flops on $clock"
    }
    set latencies [lsort -real $latencies]
    set earliest [lindex $latencies 0]
    set latest [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$latest - $earliest}]
    set sram {}
    set srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
    foreach pin [get_pins -quiet -of_objects $srams -filter "name == clk"] {
      lappend sram [get_property $pin arrival_max_rise]
    }
    set figure [format "skew %.0f ps, limit %.0f ps, insertion %.0f / %.0f / %.0f ps (min, mean, max of %d flops)" \
      $skew $limit $earliest $mean $latest [llength $latencies]]
    if {$clock eq "clk"} {
      if {[llength $sram] == 0} {
        error "no SRAM clock pins"
      }
      set sram [lsort -real $sram]
      append figure [format ", SRAMs %.0f to %.0f ps" [lindex $sram 0] [lindex $sram end]]
    }
    result [expr {$skew <= $limit ? "PASS" : "FAIL"}] "clock $clock $corner" $figure

    # The mean insertion of clk at SS sets the on-chip variation that every path between branches pays.
    if {$clock eq "clk" && $corner eq "slow"} {
      result [expr {$mean <= 350.0 ? "PASS" : "FAIL"}] "clock clk insertion" \
        [format "mean %.0f ps over %d flops at SS, limit 350 ps" $mean [llength $latencies]]
    }
  }
}

proc run_checks {} {
  read_database
  set stage [setting TARGETS_STAGE]
  if {$stage ni {place cts route}} {
    error "TARGETS_STAGE is $stage, not place, cts or route"
  }
  set core [$::block getCoreArea]
  set die [$::block getDieArea]

  # Outline
  # 2:1 with the long edge west, so the die is twice as high as it is wide.
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$height / $width}]
  result [expr {abs($aspect - 2.0) <= 0.01 ? "PASS" : "FAIL"}] "outline" \
    [format "die %.2f x %.2f um, height to width %.3f, 2 +- 0.01 with the long edge west" $width $height $aspect]

  # Utilization
  # Cells, taps and SRAMs over the core, fill and decaps left out, within 3 points of the plan's 54 %.
  set filled 0.0
  set unplaced 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set filled [expr {$filled + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$unplaced} {
    error "$unplaced instances are not placed"
  }
  set utilization [expr {100.0 * $filled / ([um [$core dx]] * [um [$core dy]])}]
  result [expr {abs($utilization - 54.0) <= 3.0 ? "PASS" : "FAIL"}] "utilization" \
    [format "%.1f %% of the core, band 51 to 57 %%" $utilization]

  # SLVT share
  # Counted over logic cells as the flow's cell count does, without taps, fill and decaps.
  set cells 0
  set slvt 0
  set scan_flops 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= 25.0 ? "PASS" : "FAIL"}] "SLVT share" \
    [format "%.1f %% (%d of %d cells), limit 25 %%" $share $slvt $cells]

  # Cells added after placement
  # Hold buffers are the repair's hold cells (named hold, or HB cells), and tree cells every buffer, dummy
  # load and clock gate copy that a tree step added. The limits hold for the routed block.
  set hold 0
  set tree 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[string match hold* $name] || [string match HB* [$master getName]]} {
      incr hold
    } elseif {[regexp {^(clktree|clktrunk|clkleaf|clksram|clkbal|clkbuf|clkload|delaybuf)_} $name] ||
        ([string match ICG* [$master getName]] && [regexp {_leaf_\d+$} $name])} {
      incr tree
    }
  }
  foreach {target figure limit} [list "cells" $cells 73500 "hold buffers" $hold 3000 "tree cells" $tree 1800] {
    set text [format "%d, limit %d" $figure $limit]
    if {$stage ne "route"} {
      result "N/A" $target "$text, judged on the routed block"
    } else {
      result [expr {$figure <= $limit ? "PASS" : "FAIL"}] $target $text
    }
  }

  # Scan chains
  # 16 chains whose lengths differ by one flop at most, and every scan flop of the database in one of them.
  set definition [setting TARGETS_CHAINS]
  if {![file exists $definition]} {
    error "no scan definition $definition"
  }
  set file [open $definition]
  set number 0
  set chain -1
  set lengths {}
  set counted {}
  set listed {}
  set heads {}
  set tails {}
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) inversions \d+$} $line -> \
        chain scan_in scan_out length]} {
      if {$scan_in != $chain || $scan_out != $chain || [dict exists $lengths $chain]} {
        error "$definition line $number: chain $chain is repeated or on other ports"
      }
      dict set lengths $chain $length
      dict set counted $chain 0
    } elseif {[regexp {^flop (\S+) (clk|cfg_clk) \d+$} $line -> name]} {
      if {$chain < 0 || [dict exists $listed $name]} {
        error "$definition line $number: $name is outside a chain or listed twice"
      }
      dict set listed $name 1
      dict incr counted $chain
      if {![dict exists $heads $chain]} {
        dict set heads $chain $name
      }
      dict set tails $chain $name
    } elseif {[regexp {^lockup (\S+) (clk|cfg_clk) \d+$} $line -> name]} {
      if {$chain < 0} {
        error "$definition line $number: $name is outside a chain"
      }
      dict set tails $chain $name
    } elseif {![regexp {^nonscan \S+ (clk|cfg_clk)$} $line]} {
      error "$definition line $number is not understood: $line"
    }
  }
  close $file
  set chains [dict size $lengths]
  if {$chains == 0} {
    error "no chain in $definition"
  }
  set faults {}
  dict for {chain length} $lengths {
    if {[dict get $counted $chain] != $length} {
      lappend faults "chain $chain lists [dict get $counted $chain] flops for length $length"
    }
  }
  set sizes [lsort -integer [dict values $counted]]
  if {$chains != 16} {
    lappend faults "$chains chains"
  } elseif {[lindex $sizes end] - [lindex $sizes 0] > 1} {
    lappend faults "lengths [lindex $sizes 0] to [lindex $sizes end]"
  }
  if {[dict size $listed] != $scan_flops} {
    lappend faults "[dict size $listed] flops in the chains, $scan_flops scan flops in the database"
  }
  set figure [format "%d chains of %d to %d flops, %d scan flops" $chains [lindex $sizes 0] [lindex $sizes end] \
    [dict size $listed]]
  if {[llength $faults]} {
    append figure ": [join $faults {, }]"
  }
  result [expr {[llength $faults] ? "FAIL" : "PASS"}] "scan chains" $figure

  # Scan port links
  # From the centre of scan_in[k] to the first cell of chain k and from its last cell to scan_out[k], at
  # most 60 um. The flow repairs hold on these links with no margin of its own (flow/flow.sdc).
  set limit 60.0
  foreach inst [$::block getInsts] {
    set cell([regsub -all {\\(.)} [$inst getName] {\1}]) $inst
  }
  set links {}
  set over 0
  dict for {chain length} $lengths {
    if {![dict exists $heads $chain]} {
      error "chain $chain has no flops"
    }
    foreach port {scan_in scan_out} name [list [dict get $heads $chain] [dict get $tails $chain]] {
      set term [$::block findBTerm "$port\[$chain\]"]
      if {$term eq "NULL" || ![info exists cell($name)]} {
        error "no port $port\[$chain\] or no instance $name in the database"
      }
      set box [$term getBBox]
      lassign [$cell($name) getLocation] x y
      set link [expr {abs([um [expr {[$box xMin] + [$box xMax]}]] / 2 - [um $x]) +
        abs([um [expr {[$box yMin] + [$box yMax]}]] / 2 - [um $y])}]
      lappend links [list $link "$port\[$chain\]"]
      if {$link > $limit} {
        incr over
      }
    }
  }
  set links [lsort -real -decreasing -index 0 $links]
  set figure [format "longest %.1f um (%s), limit %.0f um, %d links" {*}[lindex $links 0] $limit [llength $links]]
  if {$over} {
    append figure ", $over over the limit"
  }
  result [expr {$over ? "FAIL" : "PASS"}] "scan port links" $figure

  # Clock tree
  # Before the tree the clock ports drive the gates and flops themselves, after it only the root buffers.
  foreach clock {clk cfg_clk} {
    set loads [llength [[[$::block findBTerm $clock] getNet] getITerms]]
    if {$stage ne "place" && $loads > 8} {
      error "stage $stage, but $clock drives $loads pins without a tree"
    }
  }

  # Routing layers
  # Signals stay on M1 to M7. Wires are read from the routed database, pins from every stage.
  set top [[$::tech findLayer M7] getRoutingLevel]
  set high {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend high "pin [$term getName]"
        }
      }
    }
  }
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
          lappend high "net [$net getName] on [$layer getName]"
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top} {
          lappend high "net [$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$stage eq "route" && $routed == 0} {
    error "stage route, but no signal net has a wire"
  }
  set figure [format "%d shapes above M7, %d nets routed" [llength $high] $routed]
  if {[llength $high]} {
    append figure ", [lindex $high 0] first"
  }
  if {[llength $high]} {
    result "FAIL" "routing layers" $figure
  } elseif {$stage eq "route"} {
    result "PASS" "routing layers" $figure
  } else {
    result "N/A" "routing layers" "$figure, only the pins are judged before routing"
  }

  # Clock skew and insertion delay
  # One session for each corner, on the same database. A routed database is extracted once for both.
  if {$stage eq "place"} {
    result "N/A" "clock tree" "no tree before the clock tree stage"
    return
  }
  set work [setting TARGETS_WORK]
  file mkdir $work
  if {$stage eq "route"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting RCX_RULES]
    write_spef $work/targets.spef
    set ::env(TARGETS_SPEF) $work/targets.spef
  }
  foreach corner {slow fast} {
    set ::env(TARGETS_CORNER) $corner
    set log $work/clock_$corner.log
    if {[catch {exec timeout 1800 openroad -no_init -no_splash -threads 4 -exit [info script] \
        > $log 2>@1} message]} {
      result "FAIL" "clock $corner" "session failed ($message), see $log"
      continue
    }
    set lines {}
    set log_file [open $log]
    foreach line [split [read $log_file] "\n"] {
      if {[regexp {^(PASS|FAIL) } $line]} {
        lappend lines $line
      }
    }
    close $log_file
    if {[llength $lines] != ($corner eq "slow" ? 3 : 2)} {
      result "FAIL" "clock $corner" "[llength $lines] result lines, see $log"
      continue
    }
    foreach line $lines {
      regexp {^(\S+)\s+(clock \S+ \S+)\s+(.*)$} $line -> verdict target figure
      result $verdict $target $figure
    }
  }
}

if {[info exists ::env(TARGETS_CORNER)]} {
  if {[catch {clock_figures $::env(TARGETS_CORNER)} message]} {
    puts "TARGETS ERROR: $message"
    exit 1
  }
  exit 0
}

if {[catch run_checks message]} {
  puts "TARGETS ERROR: $message"
  exit 1
}
set failed 0
foreach entry $results {
  if {[lindex $entry 0] eq "FAIL"} {
    incr failed
  }
}
if {$failed} {
  puts "TARGETS FAIL: $failed of [llength $results] targets"
  exit 1
}
puts "TARGETS PASS: [llength $results] targets"
