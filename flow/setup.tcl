source flow/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# DESIGN
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(FLOW_IN)
  link_design $design_top
}

# CONSTRAINTS
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : $main_mode}]
foreach sdc $mode_sdc($mode) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
