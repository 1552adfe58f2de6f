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
read_db $::env(FLOW_IN)

# CONSTRAINTS AS SIGNED OFF
# The extracted wires are read before the constraints, so that each port budget takes the
# reference register at the mean clock arrival of the routed tree, as the sign-off command does.
read_spef [file rootname $::env(FLOW_IN)].spef
set clock_tree_built 1
foreach sdc $mode_sdc($main_mode) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# VIEWS
write_sdc -digits 4 $::env(FLOW_OUT).sdc
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT).lef
