# Netlist, chain tables and extra cell models for the scan shift simulation

set database $::env(SCAN_DATABASE)
set definition $::env(SCAN_DEFINITION)
set build $::env(SCAN_BUILD)
set chains 16

read_db $database
set block [ord::get_db_block]
write_verilog $build/netlist.v

# Netlist names drop odb's escapes
proc netlist_name {inst} {
  regsub -all {\\(.)} [$inst getName] {\1}
}

set scan_flops {}
set reset_flops {}
set instances {}
foreach inst [$block getInsts] {
  set name [netlist_name $inst]
  set master [[$inst getMaster] getName]
  dict set instances $name $master
  if {[string match SDF* $master]} {
    dict set scan_flops $name 0
  } elseif {[string match DFF* $master]} {
    dict set reset_flops $name 0
  }
}

# Scan definition
set lengths {}
set file [open $definition]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) inversions (\d+)$} $line -> \
      chain scan_in scan_out length inversions]} {
    if {$scan_in != $chain || $scan_out != $chain || [dict exists $lengths $chain]} {
      error "scan_shift: line $number: chain $chain on scan_in\[$scan_in\] and scan_out\[$scan_out\]"
    }
    dict set lengths $chain $length
    dict set output_inversions $chain $inversions
    dict set flops $chain {}
    dict set parities $chain {}
  } elseif {[regexp {^flop (\S+) (clk|cfg_clk) (\d+)$} $line -> name clock inversions]} {
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      error "scan_shift: line $number: $name is no scan flop, or is listed twice"
    }
    dict set scan_flops $name 1
    dict lappend flops $chain $name
    dict lappend parities $chain [expr {$inversions % 2}]
  } elseif {[regexp {^lockup (\S+) (clk|cfg_clk) (\d+)$} $line -> name clock inversions]} {
    if {![dict exists $instances $name] || ![string match DLL* [dict get $instances $name]]} {
      error "scan_shift: line $number: $name is no lockup latch"
    }
  } elseif {[regexp {^nonscan (\S+) (clk|cfg_clk)$} $line -> name clock]} {
    if {![dict exists $reset_flops $name]} {
      error "scan_shift: line $number: $name is no reset synchronizer flop"
    }
    dict set reset_flops $name 1
  } else {
    error "scan_shift: line $number of $definition is not understood: $line"
  }
}
close $file

# Chain counts and balance
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    error "scan_shift: the definition has no chain $chain"
  }
}
if {[dict size $lengths] != $chains} {
  error "scan_shift: the definition has [dict size $lengths] chains"
}
dict for {chain length} $lengths {
  if {[llength [dict get $flops $chain]] != $length} {
    error "scan_shift: chain $chain lists [llength [dict get $flops $chain]] flops for a length of $length"
  }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
if {$longest - $shortest > 1} {
  error "scan_shift: chains of $shortest to $longest flops"
}
dict for {name listed} $scan_flops {
  if {!$listed} {
    error "scan_shift: scan flop $name is in no chain"
  }
}
dict for {name listed} $reset_flops {
  if {!$listed} {
    error "scan_shift: $name has no scan twin and is not listed"
  }
}

# Chain tables and netlist instance
set out [open $build/scan_chains.svh w]
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int LONGEST = $longest;"
set chain_lengths {}
set output_parities {}
set parity_words {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend chain_lengths [dict get $lengths $chain]
  lappend output_parities "1'b[expr {[dict get $output_inversions $chain] % 2}]"
  set bits [lreverse [dict get $parities $chain]]
  lappend parity_words "${longest}'b[string repeat 0 [expr {$longest - [llength $bits]}]][join $bits {}]"
}
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $chain_lengths {, }]};"
puts $out "localparam bit OUTPUT_INVERTED \[CHAINS\] = '{[join $output_parities {, }]};"
puts $out "localparam bit \[LONGEST-1:0\] INVERTED \[CHAINS\] = '{\n  [join $parity_words ",\n  "]};"

set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [$bterm getIoType]
}
set connections {}
dict for {port width} $widths {
  switch -- $port {
    clk - cfg_clk { set signal tester_clock }
    rst_n - cfg_rst_n { set signal "1'b1" }
    scan_en - scan_in - scan_out { set signal $port }
    default {
      set signal [expr {[dict get $directions $port] eq "INPUT" ? "'0" : ""}]
    }
  }
  lappend connections "    .$port\($signal\)"
}
puts $out "\n[$block getName] dut (\n[join $connections ",\n"]\n);"

puts $out "\nwire \[LONGEST-1:0\] flop_qn \[CHAINS\];"
for {set chain 0} {$chain < $chains} {incr chain} {
  set taps {}
  set padding [expr {$longest - [dict get $lengths $chain]}]
  if {$padding} {
    lappend taps "${padding}'b0"
  }
  foreach name [lreverse [dict get $flops $chain]] {
    lappend taps "dut.\\$name .QN"
  }
  puts $out "assign flop_qn\[$chain\] = {\n  [join $taps ",\n  "]};"
}
close $out

# Models that Liberty does not give
# Yosys leaves out the clock gates, whose function is a state table, and the physical cells have no pins.
set out [open $build/extra_models.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {[string match ICG* $name]} {
    puts $out "module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"
  } elseif {![$master isBlock]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      puts $out "module $name ();\nendmodule\n"
    }
  }
}
close $out

puts "scan_shift: [dict size $scan_flops] scan flops in $chains chains of $shortest to $longest,\
  [dict size $reset_flops] reset synchronizer flops outside"
