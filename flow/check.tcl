# Queries that find nothing are counted while the constraints are read.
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
source flow/setup.tcl
if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} {
  source $::env(FLOW_EDIT)
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
foreach query $empty_queries {
  lappend failures "constraint in mode $mode matches nothing: $query"
}
foreach clock [all_clocks] {
  if {![llength [all_registers -clock $clock]]} {
    lappend failures "clock [get_name $clock] in mode $mode reaches no register"
  }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints in mode $mode:\n$unconstrained"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "Flow check passed in mode $mode: constraints, endpoints, [llength $macros] macros and supplies"
