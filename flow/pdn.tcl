source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The block is fed from its M9 mesh, which is also where its supply pins are.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
lassign $m6_strap width spacing offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
lassign $m8_mesh width spacing offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $mesh_pitch -offset $offset
lassign $m9_mesh width spacing offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $mesh_pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 are both horizontal, so the M6 straps rise straight to M9 through M7 and M8.
# The default via arrays break the V6 and V8 cut spacing, so both stacks get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $m6_m9_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The M5 straps run on over the macros and drop onto their M4 supply rails.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
