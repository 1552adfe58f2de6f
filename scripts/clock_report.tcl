source flow/setup.tcl
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

# TIMING
# Arrivals are late ones at the slow corner. A routed database is read with the
# wires that the final stage extracted; before routing, clock wires are estimated as in the clock
# tree stage. The port budgets stay against the ideal clock, since they move no clock arrival.
set_propagated_clock [all_clocks]
set extracted [file rootname $::env(FLOW_IN)].spef
if {[file exists $extracted]} {
  read_spef $extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set figures {}
set failures {}

proc figure {name value} {
  lappend ::figures $name $value
}

proc fail {text} {
  lappend ::failures $text
}

proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set kinds($name) [expr {[get_property $cell is_buffer] ? "buffer" : [get_property $cell is_inverter] ? "inverter" : "gate"}]
  }
  return $kinds($name)
}

# INSERTION DELAY AND SKEW
# Each clock is measured over its flops and its SRAM clock pins, and over both together. The targets
# are judged on late arrivals with the constraints' 5% OCV derate. The arrivals without it are
# reported beside them with the suffix _no_derate, the basis of the design review's trunk budget.
foreach cell [all_registers -cells] {
  set register([[sta::sta_to_db_inst $cell] getName]) 1
}
if {![llength [all_clocks]]} {
  fail "no clock"
}

proc measure {suffix} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create flops {} srams {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        fail "$name: no arrival at [get_full_name $pin]"
        continue
      }
      set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      dict lappend groups [expr {[$macro isBlock] ? "srams" : "flops"}] $arrival
    }
    dict set groups all [concat [dict get $groups flops] [dict get $groups srams]]
    foreach group {flops srams all} {
      set arrivals [dict get $groups $group]
      if {![llength $arrivals]} {
        if {$group ne "srams" || $name eq $::core_clock} {
          fail "$name: no $group to measure"
        }
        continue
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set prefix ${name}_${group}
      figure ${prefix}_sinks$suffix [llength $arrivals]
      figure ${prefix}_insertion${suffix}_ps [format %.1f $latest]
      figure ${prefix}_earliest${suffix}_ps [format %.1f $earliest]
      figure ${prefix}_mean${suffix}_ps [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
      figure ${prefix}_skew${suffix}_ps [format %.1f [expr {$latest - $earliest}]]
    }
  }
}

measure ""
unset_timing_derate
measure _no_derate

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Clock cells are counted from the port down to the registers.
  set buffers 0
  set inverters 0
  set gates 0
  set low_vt 0
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  if {![llength $nets]} {
    fail "$name: no clock port with a net"
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists register([$inst getName])]} {
        continue
      }
      switch [kind_of [$inst getMaster]] {
        buffer { incr buffers }
        inverter { incr inverters }
        gate { incr gates }
      }
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr low_vt
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  figure ${name}_buffers $buffers
  figure ${name}_inverters $inverters
  figure ${name}_gates $gates
  figure ${name}_slvt_cells $low_vt
}

# HOLD BUFFERS
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_cell_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area <= 0} {
  fail "no standard cell area"
} else {
  figure cell_area_um2 [format %.1f $cell_area]
  figure hold_cells $hold_cells
  figure hold_area_um2 [format %.1f $hold_area]
  figure hold_area_pct [format %.2f [expr {100 * $hold_area / $cell_area}]]
}

# TARGETS
set targets [list \
  ${core_clock}_all_insertion_ps $clock_insertion_limit \
  ${core_clock}_all_skew_ps $clock_skew_limit \
  hold_area_pct $hold_area_limit]
foreach {name limit} $targets {
  if {![dict exists $figures $name]} {
    fail "$name could not be computed"
  } elseif {[dict get $figures $name] > $limit} {
    fail "$name is [dict get $figures $name], over $limit"
  }
}

# RESULTS
set report [open $::env(FLOW_OUT).txt w]
dict for {name value} $figures {
  puts $report "$name $value"
  puts "$name $value"
}
close $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "Clock report: every target met"
