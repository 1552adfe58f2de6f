# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM model has only a typical view, so its own delays carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# CLOCK DOMAIN CROSSINGS
# Signals from clk to apb_clk enter two-flop synchronizers, or are words held by a handshake until a
# synchronized flag is seen, so only their delay is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The same crossing has no hold relation, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# Signals from apb_clk to clk enter two-flop synchronizers, or are words held by a handshake until a
# synchronized flag is seen, so only their delay is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The same crossing has no hold relation, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
