# DESIGN
set design_top sailor_rxv
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set power_net VDD
set ground_net VSS

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib
# The fast corner takes each slow file's twin. The SRAM has one typical view, used at both corners.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# MODES
set main_mode func
set mode_sdc(func) {constraints/func.sdc constraints/all_modes.sdc}
set mode_sdc(shift) {constraints/shift.sdc constraints/all_modes.sdc}

# FLOORPLAN
set core_utilization 0.52          ;# standard cells and macros over the core
set frozen_core {405.702 253.800}  ;# core width and height in um, fixed at RTL freeze
set utilization_growth 0.10        ;# scan, taps and repair allowed on top until routing
set core_aspect 1.6                ;# width over height
set core_margin 1.08               ;# die edge to core, four rows
set west_band 40.0                 ;# west input registers ahead of the first macro pair
set pair_channel 16.0              ;# between the pin edges of a facing pair
set macro_halo 1.0                 ;# free of rows around every macro
set channel_density 50             ;# placement limit in the pair channels, percent
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Macros are classed by instance name. The staging bank comes from the first number after "bank".
set macro_master fakeram_256x128
set macro_classes {
  connection_state {^u_ingress[./]}
  credit           {^u_admit[./]}
  staging          {^u_stage[./]}
}
set bank_pattern {bank[^0-9]*([0-9]+)}

# Each row lists its groups from the west. A group of staging macros is named by its bank.
set south_row {connection_state bank0 bank1}
set north_row {bank2 bank3 credit}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_corner 6.0           ;# clk sits this far from the northeast corner
set south_east_share 0.5           ;# apb_, rst_n and scan_en use the east part of the south edge

# POWER GRID
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.300}    ;# width, spacing, offset
set m6_strap {0.288 0.096 0.513}
set mesh_pitch 21.6
set m8_mesh {1.6 2.0 2.0}
set m9_mesh {0.6 2.0 12.8}        ;# no wider than M7 may be, since the M6 straps rise to M9 through M7 pads of its width
set m6_m9_cut_pitch {0.34 0.114}   ;# V6 cuts 45 nm apart, V8 cuts at 0.114
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_layer M2
set top_layer M7
set layer_adjustments {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 100
set route_iterations 64
# Each Vt flavour has its own implant, so gaps are filled in every flavour.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules

# SCAN
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk 15 apb_clk 1}  ;# chains by clock, numbered in this order
set scan_enable_port scan_en
set scan_buffer BUFx4_ASAP7_75t_R     ;# scan enable tree and scan output drivers
set scan_enable_fanout 24
set sync_first_stage {[.]stage1[$]}  ;# first flop of rxv_sync, never a chain end

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.60
set place_seed 1

# CLOCK TREE
set core_clock clk
set clock_wire_layer M5            ;# clock wires below the trunk are estimated as M5
set clock_trunk_layers M6-M7
set clock_trunk_rule {1 2}         ;# width and spacing, times the layer's; the router keeps no wider rule
set clock_root_buffer BUFx12f_ASAP7_75t_SL   ;# faster than the larger sizes on a trunk wire
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_macro_buffer BUFx6f_ASAP7_75t_SL
set clock_tap_pitch 50.0           ;# width of the core strip that one pair of taps serves
set clock_trunk_step 200.0         ;# longest trunk wire between two buffers
set clock_express_x 100.0          ;# strips west of this are fed by the express line
set clock_max_slew 55              ;# at SS, inside the sign-off limit at typical
set clock_max_skew 30
set clock_tap_tolerance 6          ;# taps are matched to within this
set clock_cell_delay 20.0          ;# first guess of one clock cell's delay, corrected as measured
set clock_gate_cell ICGx8DC_ASAP7_75t_SL  ;# every clock gate and its copies
set clock_gate_share 4             ;# least registers for which a clock gate is copied into a region
set clock_gate_fanout 400          ;# most registers behind one clock gate
set macro_clock_reach 80.0         ;# an SRAM clock pin is fed from tree nets this close
set macro_wire_delay 0.2           ;# ps per um of wire to an SRAM clock buffer, first guess
set clock_insertion_limit 350      ;# from the pin, over flops and SRAM clock pins
set clock_skew_limit 80

# TIMING REPAIR
set hold_margin 0
set fast_hold_margin 15             ;# ps at FF after the tree, for the SRAM inputs' 50 ps hold and extraction
set repair_setup_margin 5           ;# ps kept at SS after the tree and after global routing
set eco_hold_margin 10              ;# ps at FF on extracted wires, for the gap to sign-off's extraction
# The flow's extraction reads input hold at FF 4 ps worse to 9.5 ps better than the sign-off
# command's on run 011's routed layout, so input paths keep 10 ps over that.
set port_hold_margin 20             ;# ps at FF on input paths, one corner loaded
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_step 12               ;# ps that one such buffer adds at FF
set hold_cell_pattern {^(hold|port_hold_)[0-9]+$}  ;# repair's hold buffers and the ECO's input hold buffers
set hold_area_limit 10.0           ;# percent of standard cell area
