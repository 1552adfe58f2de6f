set flow_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they keep more of their tracks free than the upper layers.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $::env(FLOW_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $::env(FLOW_OUT).txt w]
puts $report "mode $mode"
report_corners $report before

# REPAIR
global_route -start_incremental
free_scan_enable
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $fast_hold_margin
hold_scan_enable
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT).congestion_after.rpt

# RESULTS
estimate_parasitics -global_routing
report_corners $report after
close $report
report_paths $::env(FLOW_OUT).paths
write_guides $::env(FLOW_OUT).guides
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
