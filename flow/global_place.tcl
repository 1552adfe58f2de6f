source flow/setup.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the block's pins see one cell's load and drive.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# TIMING
estimate_parasitics -placement
report_wns
report_tns

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
