source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_of_net
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock net $name is driven by [$inst getName], which is no clock gate or buffer"
    }
    set port [clock_port [$input getNet]]
  }
  set clock_of_net($name) $port
  return $port
}

# Removes buffers, inverters and tie cells whose outputs no longer reach anything.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items {object x y} into near groups of at most size items, by halving along the longer side.
proc split_near {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_near [lrange $sorted 0 [expr {$half - 1}]] $size] [split_near [lrange $sorted $half end] $size]
}

# Orders flops {object x y} in bands of rows, alternating west and east, upward or downward.
proc serpentine {flops band upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set eastward 1
  set row_order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set row_order [lreverse $row_order]
  }
  foreach row $row_order {
    set row_flops [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set row_flops [lreverse $row_flops]
    }
    lappend order {*}$row_flops
    set eastward [expr {!$eastward}]
  }
  return $order
}

# SCAN FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock [list $inst {*}[centre $inst]]
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "scan flops on clock $clock, which has no chains in scan_chains"
  }
}

# CHAINS BY LOCATION
# A domain is cut into strips of equal flop count from west to east, one chain each.
# A chain climbs the west half of its strip and comes down the east half, so both its ends lie at the
# south edge, where its scan pins are.
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {clock count} $scan_chains {
  set by_x [lsort -integer -index 1 [dict get $domains $clock]]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * [llength $by_x] / $count}] [expr {($strip + 1) * [llength $by_x] / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $members $half end] $band 0]]
    set order [lmap flop $order {lindex $flop 0}]
    # A chain must not end on the first flop of a synchronizer, so such a flop moves to the chain start.
    while {[regexp $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lappend chains [list $clock $order]
  }
}

# STITCHING
set scan_out_buffer [$db findMaster $scan_buffer]
set report [open $::env(FLOW_OUT).chains w]
puts $report "chain\tclock\tflops\tinverting\tfirst\tlast"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The tie-low that held the scan output goes, and a buffer of its own drives the port.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $old_net
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $out_net
  set driver [odb::dbInst_create $block $scan_out_buffer "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  place_at $driver {*}[centre [lindex $order end]]

  # Every SDFH stores the complement of SI, so a chain inverts once for each flop.
  puts $report [join [list $index $clock [llength $order] [expr {[llength $order] % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]] "\t"]
  incr index
}
close $report
puts "Scan chains: [llength $chains] stitched"

# SCAN ENABLE TREE
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_master [$db findMaster $scan_buffer]
$enable_net setDoNotTouch 0
set level 0
while {[llength [$enable_net getITerms]] > $scan_enable_fanout} {
  set loads [lmap iterm [$enable_net getITerms] {list $iterm {*}[centre [$iterm getInst]]}]
  set group 0
  foreach cluster [split_near $loads $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $enable_master "scan_en_buffer_${level}_$group"]
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    set xs [lmap item $cluster {lindex $item 1}]
    set ys [lmap item $cluster {lindex $item 2}]
    place_at $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    incr group
  }
  puts "Scan enable tree: level $level has $group buffers"
  incr level
}
global_connect

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
