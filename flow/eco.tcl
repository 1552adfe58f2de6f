set flow_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS
# The rules have one set of values, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_OUT).spef
}
set report [open $::env(FLOW_OUT).txt w]
puts $report "mode $mode"
report_corners $report before

# CELLS BEFORE THE ECO
foreach inst [$block getInsts] {
  set cells([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR ON EXTRACTED WIRES
remove_fillers
global_route -start_incremental
free_scan_enable
repair_timing -hold -hold_margin $eco_hold_margin

# INPUT PORTS
# Repair can take an input port's buffer away and drive logic from the port, which the electrical
# rules forbid, so such a port gets a buffer again. An inverter pair from repair counts as a buffer.
set port_fixes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  puts "port [$bterm getName] drives logic: buffered again"
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
    -buffer_name port_eco_$port_fixes -net_name port_eco_$port_fixes -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr port_fixes
}
puts $report "port_buffers_added $port_fixes"

# INPUT HOLD
# Each input path that the one-corner timing of either mode found under the margin gets buffers
# in front of its register.
set port_holds 0
set port_hold_pins {}
foreach list [split $::env(ECO_PORTS)] {
  set file [open $list]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line pin slack
    if {$pin eq ""} {
      continue
    }
    if {![dict exists $port_hold_pins $pin] || $slack < [dict get $port_hold_pins $pin]} {
      dict set port_hold_pins $pin $slack
    }
  }
  close $file
}
dict for {pin slack} $port_hold_pins {
  set load [get_pins $pin]
  if {[llength $load] != 1} {
    error "input hold endpoint $pin matches [llength $load] pins"
  }
  set count [expr {max(1, int(ceil(($port_hold_margin - $slack) / $port_hold_step)))}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $port_hold_buffer -load_pins $load \
      -buffer_name port_hold_$port_holds -net_name port_hold_$port_holds
    incr port_holds
  }
}
puts $report "port_hold_endpoints [dict size $port_hold_pins]"
puts $report "port_hold_buffers_added $port_holds"

repair_timing -setup -setup_margin 0
hold_scan_enable
detailed_placement
check_placement

# Every net of a new, resized or moved cell loses its wires and is routed again.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists cells([$inst getName])] && $cells([$inst getName]) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts $report "eco_cells $changed"
puts $report "eco_nets [dict size $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
puts $report "router_violations [detailed_route_num_drvs]"

# FILL
filler_placement $fill_cells
global_connect
check_placement
close $report

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
