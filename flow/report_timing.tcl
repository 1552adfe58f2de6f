source flow/setup.tcl

# TIMING
# Clocks are still ideal here, and wires are estimated from the placement.
estimate_parasitics -placement
set report [open $::env(FLOW_OUT).txt w]
puts $report "mode $mode"
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_OUT).paths
report_checks -path_delay max -digits 1 >> $::env(FLOW_OUT).paths
report_checks -path_delay min -digits 1 >> $::env(FLOW_OUT).paths
