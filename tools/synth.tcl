set out $env(SYNTH_OUT)
set top $env(DESIGN_TOP)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set_thread_count $env(THREADS)

# LIBRARIES
# LVT is read first and gives the units. SLVT serves the late paths, RVT the relaxed ones and the instantiated clock gates.
foreach vt {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# CELL CHOICE
# Only DFFHQN flops are mapped, because each has an SDFH scan twin for the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# REGISTERS
# Registers keep their names and polarity, so that equivalence and the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
read_rtl -top $top {*}$env(SYNTH_SOURCES)
set_keep_hierarchy -all -across
link_design

# CONSTRAINTS
foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "clock gates held: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
synthesize -effort high -stages $out/stages

# THRESHOLD MIX
set mix {}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    dict incr mix $vt
  }
}
set total 0
foreach count [dict values $mix] {
  incr total $count
}
set report [open $out/vt_mix.txt w]
foreach {vt name} {L LVT SL SLVT R RVT} {
  set count [expr {[dict exists $mix $vt] ? [dict get $mix $vt] : 0}]
  puts $report [format "%-5s %7d %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
close $report

# RESULTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v
