# Pinega-BSU flow constraints (ps, fF)

source $::env(FUNC_SDC_FILE)

# Scan enable
# The functional constraints hold scan_en at 0, which leaves every scan-in path untimed. It is left free
# here so that hold is repaired on the chains too. Both sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en changes only under the 200 MHz tester clock, so its own paths are timed as in shift mode: 2.0 ns
# of input delay and five clk periods for setup, with hold at the launch edge. Into the cfg_clk flops the
# crossing bound of the functional constraints would apply, so those paths get the shift budget instead.
set shift_period 5000
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $shift_period}] [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk] $shift_period

# Scan-in links
# Hold into the first flop of a chain is repaired against the same budget as sign-off, with no margin of its
# own. Release 1.0 repaired it 40 ps short, because its links ran up to 320 um to flops of gated stages and
# sign-off read scan_in[5] at -11.0 ps (SS) where global route had shown +9.7 ps. Each chain now starts at a
# flop near its scan_in pin (at most 60 um, scripts/check_targets.tcl).

# Fanout limit
# Without one, the repair strings the loads of scan_en (one per flop) on a chain of buffers several ns long.
set_max_fanout 24 [current_design]
