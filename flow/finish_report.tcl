# Final timing at each corner

# The stock report reads the extracted parasitics once. Each corner gets them again here, so that its own
# delays are used, and the worst paths are reported per corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end
}
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
