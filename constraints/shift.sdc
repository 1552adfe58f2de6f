# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds the scan enable high, so every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc port_budget {clock budget patterns} {
  set outside [at_mean_arrival $clock]
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# CORE CLOCK PORTS
set core_ports {tcp_* dma_* r2t_* cap_* evt_* scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_ports scan_in[$chain] scan_out[$chain]
}
port_budget clk 4000 $core_ports

# APB CLOCK PORTS
# Chain 15 holds the APB domain's flops.
port_budget apb_clk 4000 {apb_p* scan_in[15] scan_out[15]}

# RESETS
# rst_n and apb_rst_n are asynchronous at the pins and feed only their two-flop synchronizers.
port_budget clk 4000 {rst_n}
port_budget apb_clk 4000 {apb_rst_n}
# rst_n may take one core period beyond its port budget to reach its synchronizer.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation, since it is asynchronous.
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n may take one core period beyond its port budget to reach its synchronizer.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n has no hold relation, since it is asynchronous.
set_false_path -hold -from [get_ports apb_rst_n]
