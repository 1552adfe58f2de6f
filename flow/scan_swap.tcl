source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# FLOP SWAP
# DFFHQN and SDFH pins differ, so each flop is rebuilt under its own name with the same connections.
# Both store the complement of D on QN, so the function is unchanged with the scan enable low.
# SI is looped to the flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flop vt]} {
    continue
  }
  if {![dict exists $scan_pairs $flop]} {
    error "[$inst getName]: no scan twin for $flop"
  }
  set scan_master [$db findMaster [dict get $scan_pairs $flop]$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops"

# Placement must not buffer the scan enable, whose tree is built once the chains are stitched.
$scan_enable setDoNotTouch 1

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
