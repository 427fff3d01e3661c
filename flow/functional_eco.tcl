# Functional ECO, patch stage
# Copies the cones of release 1.2's changed registers (flow/functional_eco_cones.py) into release 1.1's final
# database, sweeps the gates that no longer drive anything, clocks and stitches the new flops, and places the
# new cells with every start cell locked. The changed nets lose their wires, and the route stage
# (flow/functional_eco_route.tcl) routes them.

source [file join [file dirname [info script]] functional_eco_place.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)

set changed_nets {}
proc mark_changed {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::changed_nets [$net getName] 1
  }
}

proc reference_net {block reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      # The flow puts a buffer on every input port, so a cone input from a port takes that buffer's
      # output, as the logic of release 1.1 does. Run 17 wired the reset pins straight to the new flops
      # and swept their buffers, and sign-off's port_buffers item refused the ports.
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match input* [$buffer getName]] && [string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  error "eco: reference $reference is not understood"
}

# New cells and their connections
set new_cells {}
set new_registers {}
set replaced {}
set reconnected {}
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    gate {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_cells $inst
    }
    register {
      lassign $words - name master clock_kind clock_name
      if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
        error "eco: $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"] $name]
      lappend new_cells $inst
      lappend new_registers [list $inst $clock_kind $clock_name]
    }
    replace {
      # A replacing register starts on the old one's place and clock, which stays balanced, and stays out of
      # the chains as the old one did.
      lassign $words - old_name name master
      set old [$block findInst $old_name]
      if {$old eq "NULL"} {
        error "eco: no register $old_name to replace"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient [$old getOrient]
      $inst setLocation {*}[$old getLocation]
      set clock [[$old findITerm CLK] getNet]
      [$inst findITerm CLK] connect $clock
      mark_changed $clock
      lappend new_cells $inst
      lappend replaced [list $old $inst]
    }
    connect {
      lassign $words - name pin
      set net [reference_net $block [lrange $words 3 end]]
      [[$block findInst $name] findITerm $pin] connect $net
      mark_changed $net
    }
    reconnect {
      lassign $words - name pin
      set iterm [[$block findInst $name] findITerm $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      set net [reference_net $block [lrange $words 3 end]]
      $iterm connect $net
      mark_changed $net
      mark_changed $old_net
      lappend reconnected $old_net
    }
    default {
      error "eco: cone line not understood: $line"
    }
  }
}
close $cones

# Replaced registers leave, and the nets on their inputs go to the sweep
set removed {}
set replaced_names {}
foreach pair $replaced {
  lassign $pair old inst
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    mark_changed $net
    if {[$iterm isInputSignal]} {
      lappend reconnected $net
    }
  }
  dict set replaced_names [$old getName] [$inst getName]
  lappend removed "[$old getName] replaced"
  odb::dbInst_destroy $old
}
puts "eco: [llength $new_cells] new cells, [llength $new_registers] of them registers, [llength $replaced] replacing registers, [llength $reconnected] nets to sweep from"

# Sweep
# A gate whose outputs drive nothing is removed, and then the gates before it, until every gate left drives
# something. Registers, clock gates and macros stay.
# A net can come twice (a tie on two pins of one replaced flop), so the list holds names and a swept net is
# looked up again.
set pending [lmap net $reconnected {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC|ICG|fakeram)} $master] || [[$driver getMaster] getType] ne "CORE"} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      mark_changed $input
      lappend pending [$input getName]
    }
  }
  lappend removed "[$driver getName] $master"
  dict unset changed_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [expr {[llength $removed] - [llength $replaced]}] dead gates swept"

# Every new net has one driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: new net [$net getName] has $drivers drivers and $loads loads"
  }
}

# Initial places
# A new register goes to the leaf group of its clock that lies nearest to the cone it closes, and its gates
# settle between their pins. Nets with more than 40 pins (clock and scan enable) do not pull.
proc pin_centroid {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      lassign [$other_inst getLocation] ox oy
      incr x $ox
      incr y $oy
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      if {$found} {
        incr x $bx
        incr y $by
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set movable {}
foreach inst $new_cells {
  if {[lsearch -exact [lmap pair $replaced {lindex $pair 1}] $inst] < 0} {
    lappend movable $inst
  }
}
foreach inst $movable {
  $inst setLocation {*}$middle
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $movable {
    set place [pin_centroid $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
    }
  }
}

# Clock: the nearest leaf driver of the register's own branch
# The tree stage cuts leaf groups of up to 24 flops. A group may take one new flop (ECO_LEAF_LIMIT sinks), which
# adds about 4 % to its driver's load.
set leaf_limit $::env(ECO_LEAF_LIMIT)
proc leaf_drivers {block kind name} {
  set drivers {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$kind eq "port" && [string match "clkleaf_${name}_*" $inst_name]} {
      lappend drivers [list $inst [[$inst findITerm Y] getNet]]
    } elseif {$kind eq "gate" && ($inst_name eq $name || [string first "${name}_leaf_" $inst_name] == 0)} {
      lappend drivers [list $inst [[$inst findITerm GCLK] getNet]]
    }
  }
  if {![llength $drivers]} {
    error "eco: no leaf driver for $kind $name"
  }
  return $drivers
}

set clock_report {}
foreach entry $new_registers {
  lassign $entry inst kind name
  lassign [$inst getLocation] x y
  set best {}
  foreach driver [leaf_drivers $block $kind $name] {
    lassign $driver driver_inst net
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] + 1 > $leaf_limit} continue
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [$sink getLocation] px py
      incr sx $px
      incr sy $py
    }
    set sx [expr {$sx / max(1, [llength $sinks])}]
    set sy [expr {$sy / max(1, [llength $sinks])}]
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $driver_inst $net $sx $sy [llength $sinks]]
    }
  }
  if {![llength $best]} {
    error "eco: every leaf driver of $kind $name already has $leaf_limit sinks"
  }
  lassign $best distance driver_inst net sx sy sinks
  [$inst findITerm CLK] connect $net
  mark_changed $net
  $inst setLocation $sx $sy
  lappend clock_report "[$inst getName] [$driver_inst getName] [expr {$sinks + 1}] sinks, [format %.1f [expr {$distance / 1000.0}]] um from the cone"
}
foreach line $clock_report {
  puts "eco clock: $line"
}

# Gates settle again between the placed registers and the start cells
set gates {}
foreach inst $movable {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $gates {
    set place [pin_centroid $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
    }
  }
}

# Scan
# Each new register goes into the chain still at the shorter length whose link it lengthens least, and never
# into a link that touches cfg_clk flops or a port. The new register takes the scan-enable net of the flop
# after it.
set chains {}
set lengths {}
set order {}
set chain_file [open $::env(ECO_CHAINS_IN)]
set header {}
set tail {}
while {[gets $chain_file line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    chain {
      set chain [lindex $words 1]
      dict set lengths $chain [lindex $words 5]
      dict set chains $chain {}
      lappend order $chain
      dict set ports $chain [lrange $words 2 3]
    }
    flop - lockup {
      dict lappend chains $chain $words
    }
    nonscan {
      set name [lindex $words 1]
      if {[dict exists $replaced_names $name]} {
        set name [dict get $replaced_names $name]
      }
      lappend tail "nonscan $name [lindex $words 2]"
    }
    default {
      if {[string match "#*" $line]} {
        lappend header $line
      } else {
        error "eco: scan definition line not understood: $line"
      }
    }
  }
}
close $chain_file
set short [tcl::mathfunc::min {*}[dict values $lengths]]

proc flop_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: scan flop $name is not in the database"
  }
  return $inst
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set inst [lindex $entry 0]
  set best {}
  foreach chain $order {
    if {[dict get $lengths $chain] != $short} continue
    set cells [dict get $chains $chain]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
      set before [lindex $cells $index]
      set after [lindex $cells [expr {$index + 1}]]
      if {[lindex $before 0] ne "flop" || [lindex $after 0] ne "flop" ||
          [lindex $before 2] ne "clk" || [lindex $after 2] ne "clk"} continue
      set a [flop_inst $block [lindex $before 1]]
      set b [flop_inst $block [lindex $after 1]]
      set cost [expr {[distance $a $inst] + [distance $inst $b] - [distance $a $b]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index $b]
      }
    }
  }
  if {![llength $best]} {
    error "eco: no chain at $short flops has a clk link for [$inst getName]"
  }
  lassign $best cost chain index b
  set link [[$b findITerm SI] getNet]
  [$b findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$b findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$b findITerm SE] getNet]
  foreach net [list $link [[$inst findITerm QN] getNet] [[$b findITerm SE] getNet]] {
    mark_changed $net
  }
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set cells [dict get $chains $chain]
  set inversions [expr {[lindex [lindex $cells $index] 3] + 1}]
  set cells [linsert $cells [expr {$index + 1}] [list flop $name clk $inversions]]
  for {set later [expr {$index + 2}]} {$later < [llength $cells]} {incr later} {
    set cell [lindex $cells $later]
    lset cells $later 3 [expr {[lindex $cell 3] + 1}]
  }
  dict set chains $chain $cells
  dict incr lengths $chain
  puts "eco scan: [$inst getName] into chain $chain after [lindex $cells $index 1], [format %.1f [expr {$cost / 1000.0}]] um longer"
}

# The complete scan definition of the ECO block
set chain_file [open $results/scan_chains.txt w]
foreach line $header {
  puts $chain_file $line
}
foreach chain $order {
  set length [dict get $lengths $chain]
  puts $chain_file "chain $chain [join [dict get $ports $chain] " "] length $length inversions $length"
  foreach cell [dict get $chains $chain] {
    puts $chain_file [join $cell " "]
  }
}
foreach line $tail {
  puts $chain_file $line
}
close $chain_file

# Placement with every start cell locked
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set dropped [eco_legalize $block $new_cells ECO_FILL_P_]
global_connect

# Changed nets lose their wires, and the route stage takes them
set listed [open $results/eco_changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listed $name
}
close $listed

set listed [open $results/eco_removed_cells.txt w]
foreach line [concat $removed [lmap name $dropped {list $name spacer}]] {
  puts $listed $line
}
close $listed
set listed [open $results/eco_new_cells.txt w]
foreach inst $new_cells {
  puts $listed "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $listed

puts "eco: [llength $new_cells] cells added, [llength $removed] gates and [llength $dropped] fill cells removed, [dict size $changed_nets] nets to route"
write_db $results/eco_1_patch.odb
