source flow/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site_obj [$lib findSite $site]
  if {$site_obj ne "NULL"} break
}
set site_width [expr {[$site_obj getWidth] / double($dbu)}]
set row_height [expr {[$site_obj getHeight] / double($dbu)}]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

# CORE SIZE
# Cells are also counted by unit, the first level of their instance names.
set cell_area 0.0
set macros {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![regexp {^([^.]+)[.]} [$inst getName] -> unit]} {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0 0.0}
  }
  lassign [dict get $units $unit] cells registers blocks unit_area
  dict set units $unit [list [incr cells] [expr {$registers + [regexp {^(DFF|SDF)} [$master getName]]}] \
    [expr {$blocks + [$master isBlock]}] [expr {$unit_area + $area}]]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $::env(FLOW_OUT).units w]
puts $report [format "%-24s %8s %9s %6s %10s" unit cells registers macros area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-24s %8d %9d %6d %10.1f" $unit {*}[dict get $units $unit]]
}
close $report
set macro_master_obj [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap [expr {$core_width / $core_aspect}] $row_height]

# Once the RTL is frozen, the outline is fixed and no longer follows the netlist.
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
}
puts [format "Floorplan: cells %.0f um2, %d macros %.0f um2, core %.2f x %.2f um" \
  $cell_area [llength $macros] $macro_area $core_width $core_height]

# MACRO GROUPS
foreach {class pattern} $macro_classes {
  set members($class) {}
}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "macro $name is a [[$inst getMaster] getName], not a $macro_master"
  }
  set found {}
  foreach {class pattern} $macro_classes {
    if {[regexp $pattern $name]} {
      set found $class
      break
    }
  }
  if {$found eq ""} {
    error "macro $name fits no class of macro_classes"
  }
  if {$found eq "staging"} {
    if {![regexp $bank_pattern $name -> bank]} {
      error "staging macro $name has no bank number in its name"
    }
    set found bank$bank
  }
  lappend members($found) $inst
}

# Rows must take every macro in pairs, so a count that does not fit stops here.
set placed 0
foreach group [concat $south_row $north_row] {
  if {![info exists members($group)] || [llength $members($group)] % 2} {
    error "macro group $group is missing or odd: [expr {[info exists members($group)] ? [llength $members($group)] : 0}] macros"
  }
  set named [lsort -dictionary -index 0 [lmap inst $members($group) {list [$inst getName] $inst}]]
  set members($group) [lmap entry $named {lindex $entry 1}]
  incr placed [llength $members($group)]
}
if {$placed != [llength $macros]} {
  error "the rows take $placed of [llength $macros] macros"
}

# The longer row behind the west band sets the least core width, with room for taps beyond it.
set row_pairs 0
foreach row [list $south_row $north_row] {
  set count 0
  foreach group $row {
    incr count [expr {[llength $members($group)] / 2}]
  }
  set row_pairs [expr {max($row_pairs, $count)}]
}
set pair_width [expr {2 * $macro_width + $pair_channel}]
set least_width [snap [expr {$west_band + $row_pairs * $pair_width + $macro_halo + $tap_distance / 2}] $site_width]
if {$core_width < $least_width} {
  puts "Floorplan: core widened from $core_width to $least_width um to hold $row_pairs macro pairs"
  set core_width $least_width
}
if {$core_height < 2 * $macro_height + 10 * $row_height} {
  error "core height $core_height um leaves no band between the macro rows"
}

# DIE AND ROWS
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO ROWS
# Pairs face each other across their channel: the west macro has its pins on its east edge.
# The north row is the south row mirrored about the band, so clock pins face the band in both rows.
set orientations(south) {MY R0}
set orientations(north) {R180 MX}
set rows(south) $south_row
set rows(north) $north_row
set row_y(south) $core_ly
set row_y(north) [expr {$core_uy - $macro_height}]

# The SRAM pins lie on M4 tracks only at some heights. Each row moves to the nearest such height
# inside the core, up in the south row and down in the north row, where the macros are flipped.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
foreach mterm [$macro_master_obj getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [[lindex [$mterm getMPins] 0] getBBox]
    break
  }
}
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set master_height [$macro_master_obj getHeight]
foreach side {south north} {
  set y [expr {round($row_y($side) * $dbu)}]
  set step [expr {$side eq "south" ? 1 : -1}]
  set offset [expr {$side eq "south" ? $pin_y : $master_height - $pin_y}]
  while {($y + $offset - $m4_first) % $m4_pitch} {
    incr y $step
  }
  set row_y($side) [expr {$y / double($dbu)}]
}
set channels {}
foreach side {south north} {
  set x [expr {$core_lx + [snap $west_band $site_width]}]
  foreach group $rows($side) {
    foreach {west east} $members($group) {
      lassign $orientations($side) west_orient east_orient
      place_macro -macro_name [$west getName] -location [list $x $row_y($side)] -orientation $west_orient -exact
      set channel_x [expr {$x + $macro_width}]
      set east_x [expr {$channel_x + $pair_channel}]
      place_macro -macro_name [$east getName] -location [list $east_x $row_y($side)] -orientation $east_orient -exact
      lappend channels [list $channel_x $row_y($side) $east_x [expr {$row_y($side) + $macro_height}]]
      if {![info exists group_span($group)]} {
        set group_span($group) [list $x $x]
      }
      set x [expr {$east_x + $macro_width}]
      lset group_span($group) 1 $x
    }
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# TAPS AND ROW CUTS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The pair channels hold the macros' input and output registers, so they are only thinned to keep their pin edges routable.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1] -max_density $channel_density
}

# PINS
set die_width $die_ux
set north_split [expr {$die_width / 2}]
lassign $group_span(credit) credit_x0 credit_x1
set south_split [expr {$die_width * (1.0 - $south_east_share)}]
set_io_pin_constraint -region left:* -pin_names [get_ports tcp_*]
set_io_pin_constraint -region right:* -pin_names [get_ports dma_*]
set_io_pin_constraint -region top:0-$north_split -pin_names [get_ports cap_*]
set_io_pin_constraint -region top:$north_split-$credit_x0 -pin_names [get_ports evt_*]
set_io_pin_constraint -region top:$credit_x0-$credit_x1 -pin_names [get_ports r2t_*]
set_io_pin_constraint -region bottom:$south_split-$die_width \
  -pin_names [get_ports {apb_* rst_n scan_en}]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical end] \
  -location [list [expr {$die_width - $clock_pin_corner}] $die_uy] -force_to_die_boundary

# Chains are stitched in strips from west to east, each running up and back down its strip.
# So the south edge has one slot for each chain, its scan input in the west half and its output in the east half.
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
set slot [expr {$die_width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer [lindex $pin_layers_vertical 0] \
    -location [list [expr {($chain + 0.25) * $slot}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer [lindex $pin_layers_vertical 0] \
    -location [list [expr {($chain + 0.75) * $slot}] 0] -force_to_die_boundary
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
