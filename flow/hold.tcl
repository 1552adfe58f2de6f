set flow_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl

# PARASITICS
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set report [open $::env(FLOW_OUT).txt w]
puts $report "mode $mode"
report_corners $report before

# REPAIR
# Hold is repaired at both corners with the fast corner's margin, and setup then at the slow one.
free_scan_enable
repair_timing -hold -hold_margin $fast_hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement
hold_scan_enable

# RESULTS
estimate_parasitics -placement
report_corners $report after
close $report
report_paths $::env(FLOW_OUT).paths
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
