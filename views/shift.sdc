# Constraints of the shift mode, written by make handoff from constraints/shift.sdc; do not edit
# Pinega-BSU scan shift mode (ps, fF)

set tester_period 5000

# Clocks
# Both clock pins carry the one 200 MHz tester clock in shift, so clk and cfg_clk are timed as synchronous.
create_clock -name clk -period $tester_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period $tester_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan shift is on in this mode
# The case goes on the scan flops' SE pins, not on the scan_en port. From the port it also reached every
# clock gate's test enable, and OpenSTA then passed no clock through the gates: in release 1.0, 10,323 of
# the 11,327 register clock pins had no arrival in this mode, and chains that end on a gated flop left
# their scan_out untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {rpt_valid rpt_data[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg_clk [at_mean_arrival cfg_clk]
set port_delay [expr {0.4 * $tester_period}]

# Compute-domain ports
set clk_inputs [get_ports {in_* rpt_ready rst_n scan_en scan_in[*]}]
set clk_outputs [get_ports {bs_* rpt_valid rpt_data[*]}]
set_input_delay {*}$at_clk -max $port_delay $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max $port_delay $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# Scan outputs
# A scan output is timed against the clock of the flop that drives it: the chain that holds the cfg_clk
# flops ends on one of them, so its scan_out counts from cfg_clk's mean arrival, not clk's (run 06 timed it
# from clk and missed output hold in shift by 155 ps). Before the chains are stitched every scan_out is
# tied low and counts from clk.
set cfg_flops {}
foreach cell [all_registers -clock cfg_clk] {
  dict set cfg_flops [get_full_name $cell] 1
}
set scan_outputs [dict create clk {} cfg_clk {}]
foreach port [get_ports {scan_out[*]}] {
  set clock clk
  foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells -trace_arcs all] {
    if {[dict exists $cfg_flops [get_full_name $cell]]} {
      set clock cfg_clk
    }
  }
  dict lappend scan_outputs $clock $port
}
if {[llength [dict get $scan_outputs clk]]} {
  set_output_delay {*}$at_clk -max $port_delay [dict get $scan_outputs clk]
  set_output_delay {*}$at_clk -min 0 [dict get $scan_outputs clk]
}
if {[llength [dict get $scan_outputs cfg_clk]]} {
  set_output_delay {*}$at_cfg_clk -max $port_delay [dict get $scan_outputs cfg_clk]
  set_output_delay {*}$at_cfg_clk -min 0 [dict get $scan_outputs cfg_clk]
}

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$at_cfg_clk -max $port_delay $cfg_inputs
set_input_delay {*}$at_cfg_clk -min 0 $cfg_inputs
set_output_delay {*}$at_cfg_clk -max $port_delay $cfg_outputs
set_output_delay {*}$at_cfg_clk -min 0 $cfg_outputs

# Reset pins
# rst_n and cfg_rst_n stay asynchronous at the pin in shift and reach only the D pins of the reset
# synchronizers' first flops. The bound is the port budget plus one period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] [expr {$port_delay + $tester_period}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Functional paths between the clocks
# In shift every scan flop takes its scan input, and no chain runs from a cfg_clk flop into a clk flop
# (the cfg_clk flops sit at the tail of one chain, behind its lockup latch). So the functional data
# paths from cfg_clk into clk registers are never captured in this mode, and their hold is not timed
# here. The scan output behind the cfg_clk flops keeps its hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [all_registers -clock clk]
