source flow/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES AND LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef [file rootname $::env(FLOW_IN)].spef

# HAND-OFF SDC ALONE
# Queries that find nothing and files that it sources are counted while it is read. No other
# constraint file is read first, so a procedure of the constraints that it still called would stop
# the read.
set sourced {}
rename source sdc_source
proc source {args} {
  lappend ::sourced [lindex $args end]
  uplevel 1 [list sdc_source {*}$args]
}
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set failures {}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  lappend failures "the SDC does not read alone: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
rename source {}
rename sdc_source source
foreach file $sourced {
  if {[file normalize $file] ne [file normalize $::env(HANDOFF_SDC)]} {
    lappend failures "the SDC sources $file"
  }
}

# OBJECTS AND CLOCKS
foreach query [lsort -unique $empty_queries] {
  lappend failures "the SDC matches nothing: $query"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [lsort $::env(HANDOFF_CLOCKS)]} {
  lappend failures "the SDC has the clocks {$clocks}, not {$::env(HANDOFF_CLOCKS)}"
}
foreach clock [all_clocks] {
  if {![llength [all_registers -clock $clock]]} {
    lappend failures "clock [get_name $clock] reaches no register"
  }
}
# An input port that nothing reads is listed as an endpoint of its own, and is passed over.
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
foreach line [split $unconstrained "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match "Warning:*" $endpoint]} {
    continue
  }
  set port [get_ports -quiet $endpoint]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    continue
  }
  lappend failures "unconstrained endpoint $endpoint"
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL sdc: $failure"
  }
  exit 1
}
puts "Hand-off SDC: read alone with [llength $clocks] clocks, every object found and every endpoint constrained"
