source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(PLACED_EDIT)] && $::env(PLACED_EDIT) ne ""} {
  source $::env(PLACED_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set checks 0
set failures 0

set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc result {check ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $check: $text"
  incr ::checks
  if {!$ok} {
    incr ::failures
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port behind a net, through clock gates, buffers and inverters.
proc source_port {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [[lindex $bterms 0] getName]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach pin {CLK A} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [source_port [$input getNet]]
    }
  }
  return ""
}

set macros {}
set cells {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$area / $core_area}]
result utilization [expr {$utilization >= $core_utilization && $utilization <= $core_utilization + $utilization_growth}] \
  [format "cells, %d taps and macros fill %.1f%% of a %.1f x %.1f um core, sized at %.0f%% with up to %.0f%% of growth" \
    $taps [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] [expr {100 * $core_utilization}] [expr {100 * $utilization_growth}]]
set aspect [expr {[$core dx] / double([$core dy])}]
result aspect [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] [format "core width over height %.3f against %.2f" $aspect $core_aspect]

# MACRO ROWS AND FACING PAIRS
# A macro faces the side where its signal pins lie. Pairs are read from the placement: in each row,
# a macro whose pins face east and its east neighbour whose pins face west, one channel apart.
set faults {}
set rows(south) {}
set rows(north) {}
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set pins_mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set faces [expr {$pins_mean > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  # A row may stand up to one M4 pitch inside its core edge, at the height where the SRAM pins meet the M4 tracks.
  if {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $m4_pitch} {
    lappend rows(south) [list [$box xMin] $macro $faces]
  } elseif {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $m4_pitch} {
    lappend rows(north) [list [$box xMin] $macro $faces]
  } else {
    lappend faults "[$macro getName] is flush with neither the north nor the south core edge"
  }
}
set channel [expr {round($pair_channel * $dbu)}]
foreach side {south north} {
  set row [lsort -integer -index 0 $rows($side)]
  set groups {}
  foreach {west east} $row {
    if {$east eq ""} {
      lappend faults "[[lindex $west 1] getName] has no partner in the $side row"
      break
    }
    lassign $west west_x west_macro west_faces
    lassign $east east_x east_macro east_faces
    set gap [expr {[[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]}]
    if {$west_faces ne "east" || $east_faces ne "west"} {
      lappend faults "[$west_macro getName] faces $west_faces and [$east_macro getName] faces $east_faces: not a facing pair"
    }
    if {abs($gap - $channel) > 0.05 * $channel} {
      lappend faults [format "channel of %.2f um between [$west_macro getName] and [$east_macro getName]" [um $gap]]
    }
    foreach macro [list $west_macro $east_macro] {
      set group ""
      foreach {class pattern} $macro_classes {
        if {[regexp $pattern [$macro getName]]} {
          set group $class
          break
        }
      }
      if {$group eq "staging" && [regexp $bank_pattern [$macro getName] -> bank]} {
        set group bank$bank
      }
      if {[lindex $groups end] ne $group} {
        lappend groups $group
      }
    }
  }
  set wanted [set ${side}_row]
  if {$groups ne $wanted} {
    lappend faults "$side row holds {$groups} from the west, not {$wanted}"
  }
}
result pairs [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros in facing pairs, rows as planned"}]

# KEEP-OUTS
# No cell may sit in a macro halo, and the pair channels keep room for routing.
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend faults "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}
result halos [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] cells, first [lindex $faults 0]" : "no cell within $macro_halo um of a macro"}]

set faults {}
set fullest 0.0
foreach side {south north} {
  set row [lsort -integer -index 0 $rows($side)]
  foreach {west east} $row {
    if {$east eq ""} {
      break
    }
    set x0 [expr {[[[lindex $west 1] getBBox] xMax] + $halo}]
    set x1 [expr {[[[lindex $east 1] getBBox] xMin] - $halo}]
    set y0 [[[lindex $west 1] getBBox] yMin]
    set y1 [[[lindex $west 1] getBBox] yMax]
    set used 0.0
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
        set used [expr {$used + [$cell getDX] * double([$cell getDY])}]
      }
    }
    set fill [expr {$used / (($x1 - $x0) * double($y1 - $y0))}]
    set fullest [expr {max($fullest, $fill)}]
    if {$fill > $channel_density / 100.0} {
      lappend faults [format "channel at x %.1f um is %.0f%% full" [um $x0] [expr {100 * $fill}]]
    }
  }
}
result channels [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : [format "fullest pair channel %.0f%%, limit %d%%" [expr {100 * $fullest}] $channel_density]}]

# PIN SIDES
set faults {}
set credit_x0 [$core xMax]
set credit_x1 [$core xMin]
foreach macro $macros {
  if {[regexp [dict get $macro_classes credit] [$macro getName]]} {
    set credit_x0 [expr {min($credit_x0, [[$macro getBBox] xMin])}]
    set credit_x1 [expr {max($credit_x1, [[$macro getBBox] xMax])}]
  }
}
set half [expr {[$die dx] / 2}]
set south_east [expr {round([$die dx] * (1.0 - $south_east_share))}]
set corner [expr {round($clock_pin_corner * $dbu) + 2 * $dbu}]
set rules [list \
  {tcp_*}      west  {}                           $pin_layers_horizontal \
  {dma_*}      east  {}                           $pin_layers_horizontal \
  {cap_*}      north [list 0 $half]               $pin_layers_vertical \
  {evt_*}      north [list $half $credit_x0]      $pin_layers_vertical \
  {r2t_*}      north [list $credit_x0 $credit_x1] $pin_layers_vertical \
  {clk}        north [list [expr {[$die xMax] - $corner}] [$die xMax]] $pin_layers_vertical \
  {apb_*}      south [list $south_east [$die xMax]] $pin_layers_vertical \
  {rst_n}      south [list $south_east [$die xMax]] $pin_layers_vertical \
  {scan_en}    south [list $south_east [$die xMax]] $pin_layers_vertical \
  {scan_in*}   south {}                           $pin_layers_vertical \
  {scan_out*}  south {}                           $pin_layers_vertical]
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach {pattern side span layers} $rules {
    if {[string match $pattern $name]} {
      set rule [list $side $span $layers]
      break
    }
  }
  if {![llength $rule]} {
    lappend faults "$name has no pin rule"
    continue
  }
  lassign $rule side span layers
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west  { set at [expr {[$box xMin] == [$die xMin]}] }
        east  { set at [expr {[$box xMax] == [$die xMax]}] }
        north { set at [expr {[$box yMax] == [$die yMax]}] }
        south { set at [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$at} {
        lappend faults "$name is not on the $side edge"
      } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
        lappend faults [format "$name at x %.1f um is outside %.1f to %.1f um" [um $x] [um [lindex $span 0]] [um [lindex $span 1]]]
      }
      if {[[$box getTechLayer] getName] ni $layers} {
        lappend faults "$name is on [[$box getTechLayer] getName], not on $layers"
      }
    }
  }
  incr checked
}
result pins [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : "$checked signal pins on their edges and layers"}]

# SCAN CHAINS
# Each chain is traced from scan_in through the SI pins to scan_out, with the clock of every flop.
set faults {}
set chained {}
set counts {}
set lengths {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
        break
      }
    }
    if {$next eq "NULL"} {
      set out_net $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set out_net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set ended [expr {[lsearch -exact [lmap bterm [$out_net getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0}]
      break
    }
    set flop [$next getInst]
    if {[dict exists $chained [$flop getName]]} {
      lappend faults "[$flop getName] is in two chains"
      break
    }
    dict set chained [$flop getName] $index
    dict incr clocks [source_port [[$flop findITerm CLK] getNet]]
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    lappend faults "chain $index does not reach scan_out\[$index\]"
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain $index mixes clocks {$clocks}"
  }
  if {[regexp $sync_first_stage $last]} {
    lappend faults "chain $index ends on synchronizer stage $last"
  }
  dict incr counts [lindex [dict keys $clocks] 0]
  lappend lengths $length
  incr index
}
set scan_flops [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
set loose [expr {[llength $scan_flops] - [dict size $chained]}]
if {$loose} {
  lappend faults "$loose scan flops are in no chain"
}
dict for {clock count} $scan_chains {
  if {![dict exists $counts $clock] || [dict get $counts $clock] != $count} {
    lappend faults "clock $clock has [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}] chains, not $count"
  }
}
if {$index != [tcl::mathop::+ {*}[dict values $scan_chains]]} {
  lappend faults "$index chains, not [tcl::mathop::+ {*}[dict values $scan_chains]]"
}
result chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "$index chains of one clock each ($counts), [dict size $chained] flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"}]

# SCAN ENABLE TREE
set faults {}
set enable_loads 0
foreach inst $cells {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    continue
  }
  incr enable_loads
  if {[source_port [$se getNet]] ne $scan_enable_port} {
    lappend faults "[$inst getName]/SE is not reached from $scan_enable_port"
  }
}
set widest 0
set stack [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $stack]} {
  set stack [lassign $stack net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set widest [expr {max($widest, [llength $loads])}]
  foreach load $loads {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
}
if {$widest > $scan_enable_fanout} {
  lappend faults "a net of the tree drives $widest loads, over $scan_enable_fanout"
}
result scan_enable [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$enable_loads enable pins under a buffer tree of fanout $widest at most"}]

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies.
set faults {}
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach setting [list $signal_layers $clock_layers] {
  set highest [lindex [split $setting -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_signal} {
    lappend faults "routing layers $setting reach above M7"
  }
}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]]} {
    lappend faults "signal net [$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_signal} {
      lappend faults "signal net [$net getName] is routed on [[$decoder getLayer] getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} {
        lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "signal pins and $routed routed nets on M7 and below, settings $signal_layers and $clock_layers"}]

if {$failures} {
  puts "Floorplan check: $failures of $checks checks failed"
  exit 1
}
puts "Floorplan check: all $checks checks passed"
