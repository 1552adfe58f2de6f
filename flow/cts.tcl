source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc add_buffer {master name input output x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Items are {object x y}.
proc middle_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Splits items into near groups of at most size items, halving along the longer side.
proc split_near {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_near [lrange $sorted 0 [expr {$half - 1}]] $size] [split_near [lrange $sorted $half end] $size]
}

# A region is a strip of the core on one side of the band.
proc region_at {x y} {
  set strip [expr {min($::strips - 1, max(0, int(($x - $::core_x0) / $::strip_width)))}]
  expr {2 * $strip + ($y >= $::band_y)}
}

# Register clock pins below a net, through buffers and clock gates.
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[get_property [sta::db_to_sta_pin $load] is_register_clock]} {
        lappend pins $load
      } elseif {[set output [output_of [$load getInst]]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $pins
}

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK SINKS
set port_bterm [$block findBTerm [get_full_name [get_property [get_clocks $core_clock] sources]]]
set port_net [$port_bterm getNet]
lassign [centre [lindex [$port_bterm getBPins] 0]] pin_x pin_y
set macro_pins {}
foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}

# The tree builder gives macros a tree of their own. The SRAM clock pins leave the net here and are
# hung on the register tree once it stands, so that the SRAMs and the flops share its branches.
foreach iterm $macro_pins {
  $iterm disconnect
}

# REGIONS
# The trunk runs in the band between the macro rows, and the core is cut into strips across it.
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {$north_bottom <= $south_top} {
  set south_top [$core yMin]
  set north_bottom [$core yMax]
}
set band_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set strips [expr {max(1, round(($core_x1 - $core_x0) / $clock_tap_pitch))}]
set strip_width [expr {($core_x1 - $core_x0) / $strips}]
set regions [expr {2 * $strips}]

# TRUNK
# One stage takes the clock from the pin down to the band, and the trunk then runs west along the
# band to the middle of the westmost strip that it serves, in stages of at most one trunk step. The points are the
# corners and ends of its wires, and every point but the last holds a buffer.
set root_x [expr {min(max($pin_x, $core_x0 + 2.0), $core_x1 - 2.0)}]
set root_y [expr {min($pin_y, $core_y1 - 1.0)}]
set west_x [expr {$core_x0 + 0.5 * $strip_width}]
if {$clock_express_x > $core_x0} {
  set west_x [expr {max($west_x, $clock_express_x + 0.5 * $strip_width)}]
}
set points [list [list $root_x $root_y] [list $root_x $band_y]]
set pieces [expr {max(1, int(ceil(($root_x - $west_x) / $clock_trunk_step)))}]
for {set piece 1} {$piece <= $pieces} {incr piece} {
  lappend points [list [expr {$root_x - ($root_x - $west_x) * $piece / $pieces}] $band_y]
}
set trunk_nets [list $port_net]
set input $port_net
set index 0
foreach point [lrange $points 0 end-1] {
  set net [odb::dbNet_create $block "clk_trunk_$index"]
  add_buffer [expr {$index ? $clock_trunk_buffer : $clock_root_buffer}] "clk_trunk_buffer_$index" $input $net {*}$point
  lappend trunk_nets $net
  set input $net
  incr index
}

# EXPRESS LINE
# The strips west of clock_express_x are fed by a second line from the corner below the pin, which
# carries no taps on its way and so is faster than the trunk. It ends in a short trunk of its own.
set express_points {}
if {$clock_express_x > $core_x0} {
  set express_start [expr {$root_x - 1.0}]
  set express_end [expr {min($express_start, $clock_express_x)}]
  set pieces [expr {max(1, int(ceil(($express_start - $express_end) / $clock_trunk_step)))}]
  for {set piece 0} {$piece <= $pieces} {incr piece} {
    lappend express_points [list [expr {$express_start - ($express_start - $express_end) * $piece / $pieces}] [expr {$band_y + 2.0}]]
  }
  set input [lindex $trunk_nets 1]
  set express_nets {}
  foreach point $express_points index [lsearch -all $express_points *] {
    set net [odb::dbNet_create $block "clk_express_$index"]
    add_buffer $clock_trunk_buffer "clk_express_buffer_$index" $input $net {*}$point
    lappend express_nets $net
    lappend trunk_nets $net
    set input $net
  }
}

# TAPS
# Both regions of a strip tap the trunk wire that passes the middle of the strip.
set tap_nets {}
set tap_buffers {}
for {set region 0} {$region < $regions} {incr region} {
  set x [expr {$core_x0 + ($region / 2 + 0.5) * $strip_width}]
  set segment [expr {[llength $points] - 2}]
  for {set point 1} {$point < [llength $points] - 1} {incr point} {
    if {$x <= [lindex $points $point 0] && $x > [lindex $points [expr {$point + 1}] 0]} {
      set segment $point
      break
    }
  }
  set feed [lindex $trunk_nets [expr {$segment + 1}]]
  if {[llength $express_points] && $x < $clock_express_x} {
    set feed [lindex $express_nets end]
  }
  set net [odb::dbNet_create $block "clk_tap_$region"]
  set y [expr {$band_y + ($region % 2 ? 1.0 : -1.0)}]
  lappend tap_buffers [add_buffer $clock_tap_buffer "clk_tap_buffer_$region" $feed $net $x $y]
  lappend tap_nets $net
}
puts "Clock trunk: [expr {[llength $points] - 1}] buffers, express line: [llength $express_points] buffers, $regions taps, band at [format %.1f $band_y] um"

# CLOCK GATE COPIES
# A gate's registers are grouped by region and cut into groups of at most clock_gate_fanout by
# location. Each further group gets a copy of the gate on the gate's own inputs, so that no gated
# branch crosses a region or grows deep. A region with only a few of its registers gives them to
# the nearest group. Every gate is first given the strongest gate cell, which drives its branch
# faster than the sizes that placement left.
set gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[get_property [sta::db_to_sta_inst $inst] is_clock_gate]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster [$db findMaster $clock_gate_cell]
  set gated [[output_of $gate] getNet]
  set by_region {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      dict lappend by_region [region_at {*}[centre [$load getInst]]] [list $load {*}[centre [$load getInst]]]
    }
  }
  set groups {}
  set strays {}
  dict for {region loads} $by_region {
    if {[llength $loads] >= $clock_gate_share} {
      lappend groups {*}[split_near $loads $clock_gate_fanout]
    } else {
      lappend strays {*}$loads
    }
  }
  if {![llength $groups]} {
    set groups [list $strays]
    set strays {}
  }
  set middles [lmap group $groups {middle_of $group}]
  foreach item $strays {
    set nearest 0
    set best Inf
    foreach middle $middles index [lsearch -all $middles *] {
      set distance [expr {abs([lindex $item 1] - [lindex $middle 0]) + abs([lindex $item 2] - [lindex $middle 1])}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $item]]
  }

  # The largest group stays on the gate.
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
    [output_of $copy] connect $net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    place_at $copy {*}[middle_of $group]
    incr copies
  }
  place_at $gate {*}[middle_of [lindex $groups 0]]
}
puts "Clock gates: [llength $gates] gates, $copies copies"

# SINKS TO TAPS
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] ne "clk_trunk_buffer_0"} {
    $iterm disconnect
    $iterm connect [lindex $tap_nets [region_at {*}[centre $inst]]]
  }
}
detailed_placement

# The trunk is routed wide on the upper layers.
create_ndr -name clock_trunk -width *[lindex $clock_trunk_rule 0] -spacing *[lindex $clock_trunk_rule 1]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]

# TREES
# Gated branches are built first, so that the trees under the taps balance them with their own
# delay. The other clocks get a tree of their own from their pins.
set roots $tap_nets
foreach clock [all_clocks] {
  if {[get_name $clock] ne $core_clock} {
    foreach source [get_property $clock sources] {
      lappend roots [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
}
set gated_nets {}
set nets $roots
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [get_property [sta::db_to_sta_inst $inst] is_clock_gate]} {
      lappend gated_nets [[output_of $inst] getNet]
      lappend nets [[output_of $inst] getNet]
    }
  }
}
set cts_options [list -buf_list $clock_tree_buffers -max_slew $clock_max_slew -max_skew $clock_max_skew]
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net $gated_nets {$net getName}]
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net $roots {$net getName}]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the pin. The buffer is fed from the ungated
# part of the register tree, at the point whose arrival, with the wire to the buffer and the
# buffer's own delay, comes nearest the mean arrival at the flops of that point's region. Each pass
# corrects the guess for every pin by the error that the last one left. The SRAMs are hung on the
# tree ahead of tap matching, so that matching also sees the load that their buffers add.
set region_pins [lmap net $tap_nets {registers_below $net}]
estimate_parasitics -placement
set region_means {}
foreach pins $region_pins {
  set arrivals [lmap iterm $pins {late_arrival $iterm}]
  lappend region_means [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
}
set macro_buffers {}
set macro_delays [lrepeat [llength $macro_pins] $clock_cell_delay]
set macro_targets [lrepeat [llength $macro_pins] 0.0]
for {set pass 0} {$pass < 3 && [llength $macro_pins]} {incr pass} {
  set ungated {}
  foreach tap_net $tap_nets mean $region_means {
    set nets [list $tap_net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || $inst in $macro_buffers} {
          continue
        }
        lappend ungated [list $net {*}[centre $inst] [late_arrival $load] $mean]
        if {[get_property [sta::db_to_sta_inst $inst] is_buffer]} {
          lappend nets [[output_of $inst] getNet]
        }
      }
    }
  }
  set guesses {}
  foreach iterm $macro_pins delay $macro_delays index [lsearch -all $macro_pins *] {
    lassign [centre $iterm] x y
    lassign [centre [$iterm getInst]] macro_x macro_y
    set x [expr {$x + ($x > $macro_x ? 1 : -1) * ($macro_halo + 1.0)}]
    set best Inf
    foreach item $ungated {
      lassign $item net load_x load_y arrival mean
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      set guess [expr {$arrival + $macro_wire_delay * $distance + $delay}]
      set score [expr {abs($guess - $mean) + $macro_wire_delay * $distance + ($distance > $macro_clock_reach ? 1e6 : 0)}]
      if {$score < $best} {
        set best $score
        set feed $net
        set chosen $guess
        lset macro_targets $index $mean
      }
    }
    lappend guesses $chosen
    if {!$pass} {
      set net [odb::dbNet_create $block "clk_sram_$index"]
      $iterm connect $net
      lappend macro_buffers [add_buffer $clock_macro_buffer "clk_sram_buffer_$index" $feed $net $x $y]
    } else {
      set input [[lindex $macro_buffers $index] findITerm A]
      $input disconnect
      $input connect $feed
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set macro_delays [lmap iterm $macro_pins delay $macro_delays guess $guesses {expr {$delay + [late_arrival $iterm] - $guess}}]
}
if {[llength $macro_pins]} {
  set errors [lmap iterm $macro_pins target $macro_targets {expr {[late_arrival $iterm] - $target}}]
  puts [format "SRAM clock pins: %d, %.1f to %.1f ps from the mean of their region's flops" [llength $macro_pins] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

# TAP MATCHING
# Taps nearer the pin get delay cells ahead of their buffer until the latest arrival of each region
# meets that of the regions without delay cells, whose latest arrival sets the insertion delay. A
# region takes only as many whole cells as its shortfall holds, so that matching raises the
# insertion delay by no more than the error in one cell's measured delay.
# The first cell, which the trunk drives, is of the tap buffer's own kind, so that the trunk's load
# stays as it was. The delay of one delay cell is learnt region by region, from rounds that added
# delay cells alone, since the first cell does not take a delay cell's time.
set region_pins [lmap net $tap_nets {registers_below $net}]
set added [lrepeat $regions 0]
set unit [lrepeat $regions $clock_cell_delay]
set before {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set latest {}
  foreach pins $region_pins {
    lappend latest [expr {[llength $pins] ? [tcl::mathfunc::max {*}[lmap iterm $pins {late_arrival $iterm}]] : 0.0}]
  }
  set target [tcl::mathfunc::max {*}[lmap value $latest count $added {expr {$count ? 0.0 : $value}}]]
  puts "Tap matching, round $round: [lmap value $latest {format %.1f $value}]"
  foreach {region count old} $before {
    if {[lindex $added $region] > $count} {
      lset unit $region [expr {max(4.0, ([lindex $latest $region] - $old) / $count)}]
    }
  }
  set before {}
  for {set region 0} {$region < $regions} {incr region} {
    set short [expr {$target - [lindex $latest $region]}]
    set count [expr {int($short / [lindex $unit $region])}]
    if {$short <= $clock_tap_tolerance || !$count || ![llength [lindex $region_pins $region]]} {
      continue
    }
    set tap [lindex $tap_buffers $region]
    lassign [centre $tap] x y
    for {set cell 0} {$cell < $count} {incr cell} {
      set number [lindex $added $region]
      insert_buffer -buffer_cell [expr {$number ? $clock_delay_buffer : $clock_tap_buffer}] \
        -load_pins [sta::db_to_sta_pin [$tap findITerm A]] \
        -buffer_name "clk_tap_delay_${region}_$number" -net_name "clk_tap_delay_${region}_$number" -location [list $x $y]
      lset added $region [expr {$number + 1}]
    }
    lappend before $region $count [lindex $latest $region]
  }
  if {![llength $before]} {
    break
  }
  detailed_placement
}

# TIMING WITH THE TREE
# The port budgets count from the mean clock arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
foreach sdc $mode_sdc($mode) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $::env(FLOW_OUT).txt w]
puts $report "mode $mode"
puts $report [format "tree_setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "tree_setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "tree_hold_wns_ps %.1f" [worst_slack -min]]

# REPAIR
# The clock cells are kept as built. Repair would otherwise resize gates and buffers of the tree
# for the paths around them and move the matched arrivals.
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set output [output_of $inst]
    if {[$load isInputSignal] && ![get_property [sta::db_to_sta_pin $load] is_register_clock] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      $inst setDoNotTouch 1
      lappend nets [$output getNet]
    }
  }
}

# Hold is repaired at the slow corner only, the one corner that the flow reads.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_OUT).paths
report_checks -path_delay max -digits 1 >> $::env(FLOW_OUT).paths
report_checks -path_delay min -digits 1 >> $::env(FLOW_OUT).paths

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
