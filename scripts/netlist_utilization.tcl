source flow/settings.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_IN)
if {[info exists ::env(UTILIZATION_EDIT)] && $::env(UTILIZATION_EDIT) ne ""} {
  source $::env(UTILIZATION_EDIT)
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

proc um {value} {
  expr {$value / double($::dbu)}
}

# OUTLINE
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  figure ${name}_width_um [format %.3f [um [$box dx]]]
  figure ${name}_height_um [format %.3f [um [$box dy]]]
  figure ${name}_area_um2 [format %.1f [expr {[um [$box dx]] * [um [$box dy]]}]]
}

# AREA BY KIND
# Taps count as standard cells. Fill and decap cells only take up what is left, so they are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    incr fill_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
}
figure standard_cells $cells
figure tap_cells $taps
figure standard_cell_area_um2 [format %.1f $cell_area]
figure macros $macros
figure macro_area_um2 [format %.1f $macro_area]
figure fill_cells_left_out $fill_cells

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set limit [expr {100 * ($core_utilization + $utilization_growth)}]
if {$cells == 0 || $macros == 0 || $core_area <= 0} {
  fail "no cells, macros or core area to measure"
} else {
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  figure utilization_pct [format %.2f $utilization]
  figure utilization_plan_pct [format %.0f [expr {100 * $core_utilization}]]
  figure utilization_limit_pct [format %.0f $limit]
  if {$utilization > $limit} {
    fail [format "utilization_pct is %.2f, over %.0f (plan %.0f with %.0f of growth)" $utilization $limit \
      [expr {100 * $core_utilization}] [expr {100 * $utilization_growth}]]
  }
}

# FROZEN OUTLINE
# The outline is frozen as goals on the die and core figures of the sign-off configuration. Each bound that such a
# goal gives is held to within a thousandth of a micron, or a tenth of a square micron for an area.
set goals {}
set table ""
set limits_file [open $::env(OUTLINE_LIMITS)]
foreach line [split [read $limits_file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[+([^]]+)\]+$} $line -> table]} {
    if {$table eq "goal"} {
      lappend goals {}
    }
  } elseif {$table eq "goal" && [regexp {^(\w+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
    lset goals end [dict replace [lindex $goals end] $key $value]
  }
}
close $limits_file
set bounds 0
foreach goal $goals {
  if {![dict exists $goal figure] || ![regexp {^(die|core)_(width|height)_um$|^(die|core)_area_um2$} [dict get $goal figure]]} {
    continue
  }
  set name [dict get $goal figure]
  set value [dict get $figures $name]
  set tolerance [expr {[string match *_um2 $name] ? 0.1 : 0.001}]
  if {[dict exists $goal min]} {
    incr bounds
    if {$value < [dict get $goal min] - $tolerance} {
      fail "$name is $value, under the frozen [dict get $goal min]"
    }
  }
  if {[dict exists $goal max]} {
    incr bounds
    if {$value > [dict get $goal max] + $tolerance} {
      fail "$name is $value, over the frozen [dict get $goal max]"
    }
  }
}
figure outline_bounds $bounds
if {$bounds == 0} {
  fail "the outline is not frozen: $::env(OUTLINE_LIMITS) bounds no die or core width, height or area"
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
puts "Utilization: [dict get $figures utilization_pct]% of the frozen core, limit [format %.0f $limit]%"
