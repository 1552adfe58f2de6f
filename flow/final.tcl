set flow_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl

# RESULTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(FLOW_OUT).v

# TIMING ON EXTRACTED WIRES
# The rules have one set of values, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_OUT).spef
}
set report [open $::env(FLOW_OUT).txt w]
puts $report "mode $mode"
report_corners $report routed
close $report
report_paths $::env(FLOW_OUT).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT).electrical
