source flow/settings.tcl
set_thread_count $::env(THREADS)

# Input hold at FF as the sign-off command times it: the fast corner alone, and the constraints read
# after the extraction, so that the reference register of the mean clock arrival is the one nearest
# the fast corner's mean. With both corners loaded the ECO took a register 17 ps later at FF and
# read the worst input path 17 ps better than the command (run 011e).
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
set clock_tree_built 1
foreach sdc $mode_sdc($::env(MODE)) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# INPUT PATHS UNDER THE MARGIN
set report [open $::env(FLOW_OUT).txt w]
set paths [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
             -slack_max $port_hold_margin]
if {[llength $paths] >= 5000} {
  error "input hold: 5000 or more endpoints under the margin, more than this step lists"
}
foreach path $paths {
  puts $report "[get_full_name [$path pin]] [format %.2f [sta::time_sta_ui [$path slack]]]"
}
close $report
puts "input hold endpoints under $port_hold_margin ps: [llength $paths]"
