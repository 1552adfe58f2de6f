source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# TIMING
estimate_parasitics -placement
report_wns
report_tns

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
