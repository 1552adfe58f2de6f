set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACRO TURNED AWAY FROM ITS PARTNER
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set turned $inst
    break
  }
}
lassign [$turned getLocation] x y
$turned setPlacementStatus PLACED
$turned setOrient MY
$turned setLocation $x $y
$turned setPlacementStatus FIRM

# CELL IN A MACRO HALO
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set box [$turned getBBox]
    $inst setLocation [expr {[$box xMax] + $dbu / 4}] [expr {[$box yMin] + 10 * $dbu}]
    break
  }
}

# WEST PIN ON THE EAST EDGE
place_pin -pin_name tcp_valid -layer M4 -location [list [expr {[[$block getDieArea] xMax] / double($dbu)}] 100] \
  -force_to_die_boundary

# APB FLOP AT THE HEAD OF A CORE CHAIN
foreach iterm [[[$block findBTerm {scan_in[15]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect [[$block findBTerm {scan_in[0]}] getNet]
    break
  }
}
