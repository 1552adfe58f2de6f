source flow/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# Stages after the tree read both corners, and set flow_corners before this file.
if {[info exists ::flow_corners] && "fast" in $::flow_corners} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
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
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
