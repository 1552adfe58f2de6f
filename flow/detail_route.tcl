set flow_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

# FILL
# Fill and decap go in before routing, so that the router sees every cell that the GDS will hold.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
read_guides [file rootname $::env(FLOW_IN)].guides
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
set report [open $::env(FLOW_OUT).txt w]
puts $report "router_violations $violations"
close $report

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
