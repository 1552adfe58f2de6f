source flow/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
# One corner is loaded a session. With more loaded, a model takes another corner's delays.
set corner [string toupper $::env(VIEW_CORNER)]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(FLOW_IN)
read_spef [file rootname $::env(FLOW_IN)].spef

# HAND-OFF CONSTRAINTS WITHOUT PORT DRIVERS
# The model would count the clock port's driving cell into every arc, so those lines are dropped.
set handoff [open $::env(VIEW_SDC)]
set lines [split [read $handoff] "\n"]
close $handoff
set model_sdc [open $::env(FLOW_OUT).sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc
read_sdc $::env(FLOW_OUT).sdc

# MODEL
write_timing_model -library_name ${design_top}_$::env(VIEW_CORNER) -cell_name $design_top $::env(FLOW_OUT).lib
