source flow/setup.tcl

# The equivalence check compares functional mode, where the scan outputs carry the chains and the
# RTL ties them low, so they leave this copy of the netlist.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_OUT).v
