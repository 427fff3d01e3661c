# Clock tree and hold repair of a build, stage by stage, for openroad (make clock-breakdown)

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc optional {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no $what $path"
  }
  return $path
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc stage_databases {} {
  set stages {}
  foreach entry [setting BREAKDOWN_DBS] {
    if {![regexp {^(\w+)=(.+)$} $entry -> stage path]} {
      error "BREAKDOWN_DBS entry '$entry' is not stage=file.odb"
    }
    if {[dict exists $stages $stage]} {
      error "stage $stage is listed twice in BREAKDOWN_DBS"
    }
    dict set stages $stage [need_file $path database]
  }
  if {[dict size $stages] < 2} {
    error "BREAKDOWN_DBS names [dict size $stages] database, at least two are needed"
  }
  return $stages
}

# Names of added cells
# As found in the databases of run 12's rebuild. The tree builder names its buffers clkbuf_* (clkbuf_leaf_*
# and clkbuf_regs_* among them), its dummy loads clkload* and its latency buffers delaybuf_*. flow/cts.tcl
# adds clkleaf_* and clkbal_*, and the resizer names each repair buffer by its purpose and a number.
# flow/clock_tree.tcl, from release 1.1 on, names its trunk clktrunk_*, its tree levels clktree_*, the
# buffers of ungated groups clkleaf_CLOCK_*, the SRAM clock buffers clksram_* and each copy of a clock gate
# after the gate with _leaf_ and a number.
set cell_classes {
  tree_buffer {^clkbuf_}       "tree buffers (clkbuf_*)"
  balance     {^clkbal_}       "balancing buffers (clkbal_*)"
  delay       {^delaybuf_}     "delay buffers (delaybuf_*)"
  load        {^clkload\d+$}   "dummy loads (clkload*)"
  leaf        {^clkleaf_\d+$}  "leaf copies (clkleaf_*)"
  trunk       {^clktrunk_}     "trunk buffers (clktrunk_*)"
  level       {^clktree_}      "tree level buffers (clktree_*)"
  leaf_buffer {^clkleaf_[a-z]} "ungated leaf buffers (clkleaf_CLOCK_*)"
  sram_buffer {^clksram_}      "SRAM clock buffers (clksram_*)"
  gate_copy   {_leaf_\d+$}     "clock gate copies (*_leaf_N)"
  hold        {^hold\d+$}      "hold buffers (hold*)"
  wire        {^wire\d+$}      "long-wire buffers (wire*)"
  slew        {^load_slew\d+$} "slew buffers (load_slew*)"
  fanout      {^fanout\d+$}    "fanout buffers (fanout*)"
  rebuffer    {^rebuffer\d+$}  "setup rebuffering (rebuffer*)"
  split       {^split\d*$}     "setup load splits (split*)"
  clone       {^clone\d+$}     "gate clones (clone*)"
}
set tree_classes {tree_buffer balance delay load leaf trunk level leaf_buffer sram_buffer gate_copy}
set repair_classes {hold wire slew fanout rebuffer split clone}
set hold_pattern {^hold\d+$}

proc cell_class {name} {
  foreach {class pattern label} $::cell_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return unmatched
}

proc is_fill {master} {
  return [expr {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_register {master_name} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master_name]
}

# Cells of one database: name to master, and the fill and taps apart
proc snapshot {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {![dict exists $::master_area $name]} {
      dict set ::master_area $name [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {[is_fill $master]} {
      dict set fill [$inst getName] $name
    } else {
      dict set cells [$inst getName] $name
    }
  }
  odb::dbDatabase_destroy $db
  if {[dict size $cells] == 0} {
    error "no standard cells in $path"
  }
  return [list $cells $fill]
}

proc area {master} {
  return [dict get $::master_area $master]
}

# Adds to a number in a nested dict.
proc add {name keys amount} {
  upvar $name values
  set value 0
  if {[dict exists $values {*}$keys]} {
    set value [dict get $values {*}$keys]
  }
  dict set values {*}$keys [expr {$value + $amount}]
}

# Threshold-voltage twins differ only in the suffix.
proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Changes from one stage to the next: counts and area per class
proc stage_changes {before after} {
  lassign $before cells_before fill_before
  lassign $after cells_after fill_after
  set changes [dict create]
  set classes [lmap {class pattern label} $::cell_classes {set class}]
  foreach class [concat $classes {unmatched resized swapped removed fill}] {
    dict set changes $class count 0
    dict set changes $class area 0.0
  }
  dict set changes unmatched names {}
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      set class [cell_class $name]
      if {$class eq "unmatched"} {
        dict lappend changes unmatched names $name
      }
    } elseif {[dict get $cells_before $name] ne $master} {
      set old [dict get $cells_before $name]
      set class [expr {[vt_base $old] eq [vt_base $master] ? "swapped" : "resized"}]
      add changes [list $class count] 1
      add changes [list $class area] [expr {[area $master] - [area $old]}]
      continue
    } else {
      continue
    }
    add changes [list $class count] 1
    add changes [list $class area] [area $master]
  }
  dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
      add changes {removed count} 1
      add changes {removed area} [expr {-[area $master]}]
    }
  }
  dict for {name master} $fill_after {
    if {![dict exists $fill_before $name]} {
      add changes {fill count} 1
      add changes {fill area} [area $master]
    }
  }
  return $changes
}

# Report text
proc line {text} {
  append ::report $text "\n"
}

proc heading {text} {
  line ""
  line $text
  line [string repeat = [string length $text]]
}

proc table {widths rows} {
  set index 0
  foreach row $rows {
    set text ""
    foreach cell $row width $widths {
      if {$width < 0} {
        append text [format "%-*s  " [expr {-$width}] $cell]
      } else {
        append text [format "%*s  " $width $cell]
      }
    }
    line [string trimright $text]
    if {$index == 0} {
      set rule ""
      foreach width $widths {
        append rule [string repeat - [expr {abs($width)}]] "  "
      }
      line [string trimright $rule]
    }
    incr index
  }
}

# Clock branches
# A register's branch is the clock gate nearest above its clock pin, found through the tree's buffers and
# inverters. An ungated register's branch is the leaf buffer that drives its clock pin, and each SRAM is a
# branch of its own.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc branch_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [list sram [$inst getName]]
  }
  set iterm [clock_iterm $inst]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return [list none -]
  }
  set net [$iterm getNet]
  set key [$net getName]
  if {[dict exists $::branch_cache $key]} {
    return [dict get $::branch_cache $key]
  }
  set leaf [net_driver $net]
  set branch [list root [$net getName]]
  if {$leaf ne "" && [is_buffer [[$leaf getMaster] getName]]} {
    set branch [list leaf [$leaf getName]]
  }
  set driver $leaf
  for {set depth 0} {$driver ne "" && $depth < 64} {incr depth} {
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set branch [list gate [$driver getName]]
      break
    }
    if {![is_buffer $name] && ![string match INV* $name]} break
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [net_driver [$input getNet]]
  }
  dict set ::branch_cache $key $branch
  return $branch
}
set branch_cache {}

# Corner session: arrivals at every clock pin, and at the fast corner the hold chains
# Only that corner's libraries are read, as signoff times them. A routed database comes with its extraction,
# and a placed one is estimated on its global routes.
proc corner_session {corner} {
  set database [need_file [setting BREAKDOWN_TIMING_DB] database]
  set out [open [setting BREAKDOWN_RESULT].new w]
  read_db $database
  define_corners $corner
  source [setting PLATFORM_TCL]
  foreach library [setting [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner [need_file $library library]
  }
  set parasitics [setting BREAKDOWN_PARASITICS]
  if {$parasitics eq "global_routing"} {
    # The stage's own global routes, as kept in the database
    source [setting LAYER_PARASITICS_FILE]
    estimate_parasitics -global_routing
  } else {
    read_spef -corner $corner [need_file $parasitics SPEF]
  }
  puts $out [list parasitics $parasitics]

  # The flow's constraints, with scan_en free, as the repairs saw them
  set ::clock_tree_built 1
  read_sdc [setting FLOW_SDC_FILE]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  if {$corner eq "fast"} {
    hold_chains $out $block $dbu
  }

  # Arrivals without the on-chip variation derate, as in check_targets.tcl
  unset_timing_derate
  foreach clock {clk cfg_clk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
      error "no registers on $clock"
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      set kind [expr {[$master isBlock] ? "sram" : [string match ICG* [$master getName]] ? "gate" : "flop"}]
      puts $out [list arrival $clock [$inst getName] $kind [branch_of $inst] \
        [get_property $pin arrival_max_rise]]
    }
  }
  puts $out done
  close $out
  file rename -force [setting BREAKDOWN_RESULT].new [setting BREAKDOWN_RESULT]
  puts "breakdown: $corner corner results in [setting BREAKDOWN_RESULT]"
}

# Hold chains
# A chain is a hold buffer and every hold buffer below it through buffers, to the endpoints it feeds.
# Its class comes from the worst hold path through its first buffer: startpoint, endpoint and their branches.
proc hold_chains {out block dbu} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getBBox]
    }
  }
  if {![llength $srams]} {
    error "no SRAMs in the database"
  }
  # The DFT and lane front zones take the west 48.2 um of the core, and the south strip lies under the SRAMs.
  set core [$block getCoreArea]
  set west [expr {[$core xMin] + round(48.2 * $dbu)}]
  set south [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
  puts $out [list zones [expr {double($west) / $dbu}] [expr {double($south) / $dbu}] \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

  set holds {}
  foreach inst [$block getInsts] {
    if {[regexp $::hold_pattern [$inst getName]]} {
      lappend holds $inst
    }
  }

  foreach hold $holds {
    # A chain starts at a hold buffer with no hold buffer above it through buffers.
    set driver $hold
    set root 1
    for {set depth 0} {$depth < 256} {incr depth} {
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      if {$net eq "NULL"} break
      set upstream [net_driver $net]
      if {$upstream eq "" || ![is_buffer [[$upstream getMaster] getName]]} break
      if {[regexp $::hold_pattern [$upstream getName]]} {
        set root 0
        break
      }
      set driver $upstream
    }
    if {!$root} continue

    # Members, through buffers
    set members {}
    set pending [list $hold]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[regexp $::hold_pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend members [list [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
          [expr {double($y) / $dbu}]]
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && [is_buffer [[$load_inst getMaster] getName]]} {
            lappend pending $load_inst
          }
        }
      }
    }

    # Worst hold path through the first buffer
    set output ""
    foreach iterm [$hold getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$hold getName]/[[$iterm getMTerm] getName]
      }
    }
    set path [find_timing_paths -path_delay min -through [get_pins $output] -group_path_count 1]
    if {[llength $path]} {
      set path [lindex $path 0]
      set from [get_property $path startpoint]
      set to [get_property $path endpoint]
      set slack [get_property $path slack]
      puts $out [list chain [$hold getName] [pin_place $from] [pin_place $to] $slack $members]
    } else {
      puts $out [list chain [$hold getName] {} {} {} $members]
    }
  }
}

# A path's start or end: a port, or an instance with its pin, master and branch
proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [list [$inst getName] [get_property $pin lib_pin_name] [[$inst getMaster] getName] [branch_of $inst]]
}

# Chain classes
set hold_classes {
  scan_inside   "scan link inside a branch"
  scan_between  "scan link between branches"
  scan_port     "scan port link"
  data_between  "data path between branches"
  data_inside   "data path inside a branch"
  sram          "SRAM inputs"
  port          "input ports (non-scan)"
  enable        "clock-gate enables"
  other         "other"
}

proc chain_class {from to} {
  if {![llength $to]} {
    return [list other "no timed hold path"]
  }
  if {[lindex $to 0] eq "port"} {
    return [list other "output port"]
  }
  lassign $to capture pin master capture_branch
  if {[string match fakeram* $master]} {
    return [list sram ""]
  }
  if {[string match ICG* $master]} {
    return [list enable ""]
  }
  if {![is_register $master]} {
    return [list other "endpoint $master/$pin"]
  }
  if {[lindex $from 0] eq "port"} {
    set port [lindex $from 1]
    if {$pin eq "SI" && [string match scan_in* $port]} {
      return [list scan_port ""]
    }
    if {$pin ni {SI SE} && ![string match scan_* $port]} {
      return [list port ""]
    }
    return [list other "$port to $pin"]
  }
  lassign $from launch - - launch_branch
  set same [expr {$launch_branch eq $capture_branch}]
  if {$pin eq "SI"} {
    return [list [expr {$same ? "scan_inside" : "scan_between"}] ""]
  }
  if {$pin eq "SE"} {
    return [list other "scan enable"]
  }
  return [list [expr {$same ? "data_inside" : "data_between"}] ""]
}

# Extraction of a routed database, in a session of its own as in flow/eco_swap.tcl
proc extract_session {} {
  read_db [need_file [setting BREAKDOWN_TIMING_DB] database]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need_file [setting RCX_RULES] "extraction rules"]
  write_spef [setting BREAKDOWN_SPEF].new
  file rename -force [setting BREAKDOWN_SPEF].new [setting BREAKDOWN_SPEF]
}

proc run_session {name log args} {
  set command [list env BREAKDOWN_SESSION=$name {*}$args openroad -no_init -no_splash -threads 4 -exit \
    [info script]]
  puts "breakdown: $name session, log $log"
  if {[catch {exec timeout 3600 {*}$command > $log 2>@1} message]} {
    error "$name session failed ($message), see $log"
  }
}

proc session {name} {
  switch $name {
    extract { extract_session }
    slow - fast { corner_session $name }
    default { error "unknown session $name" }
  }
}

if {[info exists ::env(BREAKDOWN_SESSION)]} {
  if {[catch {session $::env(BREAKDOWN_SESSION)} message]} {
    puts "BREAKDOWN ERROR: $message"
    exit 1
  }
  exit 0
}

# Main session
proc stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc ps {value} {
  return [format %.1f $value]
}

proc um2 {value} {
  return [format %.1f $value]
}

proc result_lines {path what} {
  if {![file isfile $path]} {
    error "$what wrote no result $path"
  }
  set lines [split [string trim [read_text $path]] "\n"]
  if {[lindex $lines end] ne "done"} {
    error "$what result $path is incomplete"
  }
  return [lrange $lines 0 end-1]
}

proc cells_section {stages snapshots} {
  heading "1. Cells added after placement"
  line "Each column compares a stage's database with the one before it. A cell counts as new when its name is"
  line "not in the earlier database, and as resized when its name stays and its master changes. A threshold-"
  line "voltage swap is a resized cell whose master stays the same cell at another threshold voltage. Fill,"
  line "decap and tap cells are left out of every row and counted on their own below. Area is cell area in"
  line "um2, and for resized cells the change in area."
  set names [dict keys $stages]
  set columns {}
  set changes {}
  for {set index 1} {$index < [llength $names]} {incr index} {
    set before [lindex $names [expr {$index - 1}]]
    set after [lindex $names $index]
    lappend columns $after
    dict set changes $after [stage_changes [dict get $snapshots $before] [dict get $snapshots $after]]
    line [format "  %-8s %s against %s" $after [file tail [dict get $stages $after]] \
      [file tail [dict get $stages $before]]]
  }
  set labels [concat $::cell_classes {unmatched {} "unmatched names" resized {} "resized cells" \
    swapped {} "threshold-voltage swaps"}]
  foreach what {count area} {
    line ""
    line [expr {$what eq "count" ? "Cells" : "Area (um2)"}]
    set rows [list [list class {*}$columns]]
    foreach {class pattern label} $labels {
      set row [list $label]
      foreach column $columns {
        set value [dict get $changes $column $class $what]
        lappend row [expr {$what eq "count" ? $value : [um2 $value]}]
      }
      lappend rows $row
    }
    foreach {group members} [list "clock tree cells" $::tree_classes \
        "repair cells" [concat $::repair_classes {unmatched resized swapped}]] {
      set row [list "subtotal, $group"]
      foreach column $columns {
        set sum 0
        foreach class $members {
          set sum [expr {$sum + [dict get $changes $column $class $what]}]
        }
        lappend row [expr {$what eq "count" ? $sum : [um2 $sum]}]
      }
      lappend rows $row
    }
    foreach {class label} {removed "removed cells" fill "fill, decap and taps added (left out)"} {
      set row [list $label]
      foreach column $columns {
        set value [dict get $changes $column $class $what]
        lappend row [expr {$what eq "count" ? $value : [um2 $value]}]
      }
      lappend rows $row
    }
    table [list -40 {*}[lrepeat [llength $columns] 9]] $rows
  }
  foreach column $columns {
    set unmatched [dict get $changes $column unmatched names]
    if {[llength $unmatched]} {
      line "Unmatched names at $column: [join [lrange [lsort $unmatched] 0 9] {, }]"
    }
  }
  line "The tree builder's cells and flow/cts.tcl's leaf copies and balancing buffers make up the clock tree"
  line "cells. Every other new or resized cell of the tree stage comes from the tree step's design and timing"
  line "repair."
  return $changes
}

# Stage at which each hold buffer first appears
proc hold_origins {snapshots} {
  set origins {}
  dict for {stage snapshot} $snapshots {
    dict for {name master} [lindex $snapshot 0] {
      if {[regexp $::hold_pattern $name] && ![dict exists $origins $name]} {
        dict set origins $name $stage
      }
    }
  }
  return $origins
}

proc zone_of {x y zones} {
  lassign $zones west south
  if {$y < $south} {
    return south
  }
  if {$x < $west} {
    return west
  }
  return channels
}

proc hold_section {lines origins stage_names timing_stage expected} {
  heading "2. Hold buffers by the class of their endpoint"
  line "Hold buffers are the cells named hold* in $timing_stage's database. A chain is a hold buffer with no hold"
  line "buffer above it through buffers, together with every hold buffer that it feeds through buffers, so a"
  line "chain of several hold buffers on one path counts once, with all its buffers. Its class is read from the"
  line "worst hold path through its first buffer at FF under the flow's constraints (flow/flow.sdc, scan_en"
  line "free), and a scan link is the path from the previous flop's output to a flop's SI pin. A branch is the"
  line "set of registers behind one clock gate (the nearest ICG instance above the clock pin), or for ungated"
  line "registers the set on one leaf buffer. Each SRAM is a branch of its own."
  set zones ""
  set chains {}
  foreach line $lines {
    switch [lindex $line 0] {
      zones { set zones [lrange $line 1 end] }
      chain { lappend chains [lrange $line 1 end] }
    }
  }
  if {$zones eq ""} {
    error "fast corner result has no zones line"
  }
  if {![llength $chains]} {
    error "no hold chains in $timing_stage"
  }
  set classes [dict keys $::hold_classes]
  set origin_stages {}
  foreach stage $stage_names {
    set used 0
    dict for {name origin} $origins {
      if {$origin eq $stage} {
        set used 1
        break
      }
    }
    if {$used} {
      lappend origin_stages $stage
    }
  }
  foreach class $classes {
    dict set tally $class chains 0
    dict set tally $class buffers 0
    dict set tally $class area 0.0
    dict set tally $class longest 0
    dict set tally $class worst ""
    foreach stage $origin_stages {
      dict set tally $class stage_$stage 0
    }
    foreach zone {west south channels} {
      dict set tally $class zone_$zone 0
    }
  }
  lassign $zones west south core_x0 core_y0 core_x1 core_y1
  set grid {}
  set masters {}
  set details {}
  set pairs {}
  set lengths {}
  set total 0
  foreach chain $chains {
    lassign $chain root from to slack members
    lassign [chain_class $from $to] class detail
    if {$detail ne ""} {
      dict incr details $detail
    }
    if {$class eq "port"} {
      regsub {\[\d+\]$} [lindex $from 1] {[*]} port
      dict incr port_chains $port
      dict incr port_buffers $port [llength $members]
    }
    set size [llength $members]
    incr total $size
    dict incr lengths [expr {min($size, 5)}]
    add tally [list $class chains] 1
    add tally [list $class buffers] $size
    dict set tally $class longest [expr {max([dict get $tally $class longest], $size)}]
    if {$slack ne "" && ([dict get $tally $class worst] eq "" || $slack < [dict get $tally $class worst])} {
      dict set tally $class worst $slack
    }
    if {$class in {scan_between data_between}} {
      dict incr pairs [list $class [lindex $from 3] [lindex $to 3]] $size
    }
    foreach member $members {
      lassign $member name master x y
      dict incr masters $master
      add tally [list $class area] [area $master]
      if {![dict exists $origins $name]} {
        error "hold buffer $name is in no stage database"
      }
      add tally [list $class stage_[dict get $origins $name]] 1
      add tally [list $class zone_[zone_of $x $y $zones]] 1
      set column [expr {min(3, int(4 * ($x - $core_x0) / ($core_x1 - $core_x0)))}]
      set row [expr {min(7, int(8 * ($y - $core_y0) / ($core_y1 - $core_y0)))}]
      dict incr grid [list $row $column]
    }
  }

  if {$total != $expected} {
    error "the hold chains hold $total buffers, and $timing_stage has $expected"
  }

  line ""
  line "Chains and buffers by class, buffers by the stage that added them"
  set rows [list [list class chains buffers "area um2" longest "worst ps" {*}$origin_stages]]
  set sums [lrepeat [expr {5 + [llength $origin_stages]}] 0]
  foreach class $classes {
    set worst [dict get $tally $class worst]
    set row [list [dict get $::hold_classes $class] [dict get $tally $class chains] [dict get $tally $class buffers] \
      [um2 [dict get $tally $class area]] [dict get $tally $class longest] \
      [expr {$worst eq "" ? "-" : [ps $worst]}]]
    foreach stage $origin_stages {
      lappend row [dict get $tally $class stage_$stage]
    }
    lappend rows $row
  }
  set row [list total]
  foreach key {chains buffers area} {
    set sum 0
    foreach class $classes {
      set sum [expr {$sum + [dict get $tally $class $key]}]
    }
    lappend row [expr {$key eq "area" ? [um2 $sum] : $sum}]
  }
  lappend row "" ""
  foreach stage $origin_stages {
    set sum 0
    foreach class $classes {
      incr sum [dict get $tally $class stage_$stage]
    }
    lappend row $sum
  }
  lappend rows $row
  table [list -28 7 8 9 8 9 {*}[lrepeat [llength $origin_stages] 7]] $rows
  line "Worst is the hold slack of the chain's path at FF after the repair, with the derates of the constraints."
  set sizes {}
  foreach size {1 2 3 4 5} {
    lappend sizes "[expr {$size == 5 ? "5 or more" : $size}]: [expr {[dict exists $lengths $size] ? [dict get $lengths $size] : 0}]"
  }
  line "Chains by buffer count, [join $sizes {, }]."
  set text {}
  foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $masters] {
    lappend text "$master $count"
  }
  line "Hold buffers by master: [join $text {, }]."
  if {[info exists port_chains]} {
    set text {}
    foreach port [lsort [dict keys $port_chains]] {
      lappend text "$port [dict get $port_chains $port] ([dict get $port_buffers $port])"
    }
    line "Input-port chains (buffers) by port: [join $text {, }]."
  }
  if {[dict size $details]} {
    set text {}
    dict for {detail count} $details {
      lappend text "$detail $count"
    }
    line "Other, by chain: [join $text {, }]."
  }

  line ""
  line [format "Buffers by zone: DFT and lane front (x < %.1f um), south strip (y < %.1f um, every x), and SRAM" \
    $west $south]
  line "channels (the rest, between and beside the SRAMs)"
  set rows [list [list class "DFT and lane front" "south strip" "SRAM channels"]]
  foreach class $classes {
    lappend rows [list [dict get $::hold_classes $class] [dict get $tally $class zone_west] \
      [dict get $tally $class zone_south] [dict get $tally $class zone_channels]]
  }
  table {-28 18 12 14} $rows

  line ""
  line [format "Buffers on a grid of 4 columns by 8 rows over the core (%.1f x %.1f um a cell), north at the top" \
    [expr {($core_x1 - $core_x0) / 4}] [expr {($core_y1 - $core_y0) / 8}]]
  set rows [list [list "y from um" "col 1" "col 2" "col 3" "col 4"]]
  for {set row 7} {$row >= 0} {incr row -1} {
    set cells [list [format %.1f [expr {$core_y0 + $row * ($core_y1 - $core_y0) / 8}]]]
    for {set column 0} {$column < 4} {incr column} {
      set key [list $row $column]
      lappend cells [expr {[dict exists $grid $key] ? [dict get $grid $key] : 0}]
    }
    lappend rows $cells
  }
  table {9 7 7 7 7} $rows

  line ""
  line "Branch pairs with the most buffers between branches (launch branch, capture branch)"
  set rows [list [list class buffers launch capture]]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $pairs]
  foreach {key size} [lrange $ranked 0 39] {
    lassign $key class launch capture
    lappend rows [list [expr {$class eq "scan_between" ? "scan" : "data"}] $size [join $launch " "] [join $capture " "]]
  }
  table {-5 7 -60 -60} $rows
  return $tally
}

proc insertion_section {slow fast timing_stage parasitics} {
  heading "3. clk insertion by branch"
  line "Propagated arrival (max, rise) at the clock pins of $timing_stage's database, without the on-chip"
  line "variation derate, in one OpenROAD session per corner with that corner's libraries only. Parasitics"
  line "$parasitics."
  line "A gate branch holds the flops behind one ICG instance, a leaf branch the ungated flops on one leaf"
  line "buffer. The clock gates' own clock pins are in no branch. Arrivals are in ps."
  foreach corner {slow fast} {
    set branches($corner) {}
    foreach line [set $corner] {
      if {[lindex $line 0] ne "arrival"} continue
      lassign $line - clock inst kind branch value
      if {$clock ne "clk"} {
        dict lappend other $corner $value
        continue
      }
      if {$kind eq "gate"} continue
      if {$kind eq "flop"} {
        dict lappend flops $corner $value
      }
      dict lappend branches($corner) $branch $value
    }
  }
  if {![info exists flops]} {
    error "no clk flop arrivals"
  }
  set rows [list [list branch kind flops "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]]
  set ordered {}
  dict for {branch slow_values} $branches(slow) {
    if {![dict exists $branches(fast) $branch] || [llength [dict get $branches(fast) $branch]] != [llength $slow_values]} {
      error "branch $branch has other registers at FF than at SS"
    }
    lappend ordered [list $branch [stats $slow_values] [stats [dict get $branches(fast) $branch]]]
  }
  set ordered [lsort -real -index {1 2} $ordered]
  set kinds {}
  foreach entry $ordered {
    lassign $entry branch slow_stats fast_stats
    lassign $branch kind name
    dict lappend kinds $kind [lindex $slow_stats 2] [lindex $fast_stats 2]
    lappend rows [list $name $kind [lindex $slow_stats 0] {*}[lmap value [lrange $slow_stats 1 end] {ps $value}] \
      {*}[lmap value [lrange $fast_stats 1 end] {ps $value}]]
  }

  line ""
  line "Summary"
  set summary [list [list what count "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]]
  lappend summary [list "every clk flop" {*}[summary_row [dict get $flops slow] [dict get $flops fast]]]
  foreach kind {gate leaf root sram} {
    if {![dict exists $kinds $kind]} continue
    set means [dict get $kinds $kind]
    set slow_means [lmap {s f} $means {set s}]
    set fast_means [lmap {s f} $means {set f}]
    lappend summary [list "$kind branch means" {*}[summary_row $slow_means $fast_means]]
  }
  if {[dict exists $other slow]} {
    lappend summary [list "every cfg_clk register" {*}[summary_row [dict get $other slow] [dict get $other fast]]]
  }
  table {-26 6 7 7 7 7 7 7} $summary

  line ""
  line "Branches, by mean arrival at SS"
  table {-64 -4 5 7 7 7 7 7 7} $rows
}

proc summary_row {slow fast} {
  lassign [stats $slow] count slow_min slow_mean slow_max
  lassign [stats $fast] - fast_min fast_mean fast_max
  return [list $count [ps $slow_min] [ps $slow_mean] [ps $slow_max] [ps $fast_min] [ps $fast_mean] [ps $fast_max]]
}

proc main {} {
  set stages [stage_databases]
  set work [setting BREAKDOWN_WORK]
  file mkdir $work
  set sections [optional BREAKDOWN_SECTIONS "cells hold insertion"]
  foreach section $sections {
    if {$section ni {cells hold insertion}} {
      error "BREAKDOWN_SECTIONS names $section, not cells, hold or insertion"
    }
  }
  set stage_names [dict keys $stages]
  set timing_stage [optional BREAKDOWN_TIMING_STAGE [lindex $stage_names end]]
  if {![dict exists $stages $timing_stage]} {
    error "timing stage $timing_stage is not in BREAKDOWN_DBS"
  }
  set timing_db [dict get $stages $timing_stage]

  set ::report ""
  line "Clock tree and hold repair of pinega_bsu"
  line ""
  line "Run        [setting BREAKDOWN_RUN]"
  line "Made       [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC by [info script],\
    OpenROAD [ord::openroad_version]"
  line "Sections   [join $sections {, }]"
  line "Databases"
  foreach {stage path} $stages {
    line [format "  %-8s %s (%s)" $stage $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
  }
  line "Timing on  $timing_stage"

  set ::master_area {}
  set snapshots {}
  foreach {stage path} $stages {
    puts "breakdown: reading $path"
    dict set snapshots $stage [snapshot $path]
  }

  # Parasitics: the routed database is extracted, a placed one is estimated on its global routes.
  set parasitics [optional BREAKDOWN_PARASITICS ""]
  if {$parasitics eq ""} {
    set parasitics [expr {[routed $timing_db] ? "extract" : "global_routing"}]
  }
  if {$parasitics eq "extract"} {
    set spef $work/$timing_stage.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $timing_db]} {
      run_session extract $work/extract_$timing_stage.log BREAKDOWN_TIMING_DB=$timing_db BREAKDOWN_SPEF=$spef
    }
    set parasitics [need_file $spef SPEF]
    set described "extracted by OpenRCX into $spef"
  } elseif {$parasitics eq "global_routing"} {
    set described "estimated on the stage's global routes (estimate_parasitics -global_routing)"
  } else {
    error "BREAKDOWN_PARASITICS is $parasitics, not extract or global_routing"
  }
  line "Parasitics $described"

  if {"hold" in $sections || "insertion" in $sections} {
    foreach corner {slow fast} {
      set result $work/${timing_stage}_$corner.txt
      file delete $result
      run_session $corner $work/${timing_stage}_$corner.log BREAKDOWN_TIMING_DB=$timing_db \
        BREAKDOWN_PARASITICS=$parasitics BREAKDOWN_RESULT=$result
      set $corner [result_lines $result "$corner session"]
    }
  }

  if {"cells" in $sections} {
    cells_section $stages $snapshots
  }
  if {"hold" in $sections} {
    set expected [llength [lsearch -all -regexp [dict keys [lindex [dict get $snapshots $timing_stage] 0]] \
      $::hold_pattern]]
    hold_section $fast [hold_origins $snapshots] $stage_names $timing_stage $expected
  }
  if {"insertion" in $sections} {
    insertion_section $slow $fast $timing_stage $described
  }

  set path [setting BREAKDOWN_REPORT]
  file mkdir [file dirname $path]
  set file [open $path.new w]
  puts -nonewline $file $::report
  close $file
  file rename -force $path.new $path
  puts "breakdown: report $path"
}

proc routed {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set wires 0
  foreach net [[[$db getChip] getBlock] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wires
    }
  }
  odb::dbDatabase_destroy $db
  return [expr {$wires > 0}]
}

if {[catch main message]} {
  puts "BREAKDOWN ERROR: $message"
  exit 1
}
