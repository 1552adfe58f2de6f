# Procedures that the stages after the tree share.

# Hold repair must also see the scan paths, which the functional mode's case analysis turns off.
# The enable is left free while repairing, and its setup is judged in shift mode at 10 ns, so its
# setup paths are set aside here only.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -setup -from [get_ports $::scan_enable_port]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

proc report_corners {report stage} {
  foreach corner {slow fast} {
    puts $report [format "%s_%s_setup_wns_ps %.1f" $stage $corner [worst_slack -corner $corner -max]]
    puts $report [format "%s_%s_setup_tns_ps %.1f" $stage $corner [total_negative_slack -corner $corner -max]]
    puts $report [format "%s_%s_hold_wns_ps %.1f" $stage $corner [worst_slack -corner $corner -min]]
    puts $report [format "%s_%s_hold_tns_ps %.1f" $stage $corner [total_negative_slack -corner $corner -min]]
  }
  flush $report
}

proc report_paths {file} {
  report_checks -corner slow -path_delay max -group_path_count 5 -format end > $file
  report_checks -corner slow -path_delay max -digits 1 >> $file
  report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $file
  report_checks -corner fast -path_delay min -digits 1 >> $file
}
