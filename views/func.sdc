# Constraints of the func mode, written by make handoff from constraints/func.sdc; do not edit
# Pinega-BSU functional mode (ps, fF)

set clk_period 1000
set cfg_clk_period 4000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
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

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {rpt_valid rpt_data[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg_clk [at_mean_arrival cfg_clk]

# Sample input
set_input_delay {*}$at_clk -max 400 [get_ports in_*]
set_input_delay {*}$at_clk -min 0 [get_ports in_*]

# Beamspace output
set_output_delay {*}$at_clk -max 450 [get_ports bs_*]
set_output_delay {*}$at_clk -min 0 [get_ports bs_*]

# Report stream
set_input_delay {*}$at_clk -max 550 [get_ports rpt_ready]
set_input_delay {*}$at_clk -min 0 [get_ports rpt_ready]
set_output_delay {*}$at_clk -max 550 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {rpt_valid rpt_data[*]}]

# Register port
set cfg_port_delay 2000
set_input_delay {*}$at_cfg_clk -max $cfg_port_delay [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$at_cfg_clk -max $cfg_port_delay [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$at_cfg_clk -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Resets and scan, 40 % of their clock
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$at_cfg_clk -max [expr {0.4 * $cfg_clk_period}] [get_ports cfg_rst_n]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports cfg_rst_n]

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
  set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [dict get $scan_outputs clk]
  set_output_delay {*}$at_clk -min 0 [dict get $scan_outputs clk]
}
if {[llength [dict get $scan_outputs cfg_clk]]} {
  set_output_delay {*}$at_cfg_clk -max [expr {0.4 * $cfg_clk_period}] [dict get $scan_outputs cfg_clk]
  set_output_delay {*}$at_cfg_clk -min 0 [dict get $scan_outputs cfg_clk]
}

# Reset pins
# rst_n and cfg_rst_n are asynchronous at the pin and reach only the D pins of the reset synchronizers'
# first flops, whose second flops take up both edges. No flop has an asynchronous clear, so there is no
# recovery or removal arc. The bound is the port budget plus one clk period: it keeps the pin's wire short
# and leaves the synchronizer a full period of its own to resolve.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.4 * $clk_period + $clk_period}]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [expr {0.4 * $cfg_clk_period + $clk_period}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# The register port holds write flag, address and data in cfg_clk registers while its request level
# crosses by a two-flop synchronizer. One clk period keeps their skew below a synchronizer stage.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
# The acknowledge level and the read data cross back the same way, held until the master's next request.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
# The clocks are asynchronous in functional mode, so no hold relation exists between them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous in functional mode, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
