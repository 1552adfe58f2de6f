rtl/rxv_pkg.sv
rtl/rxv_sram_256x128.sv
rtl/rxv_clock_gate.sv
rtl/rxv_credit_lane.sv
rtl/rxv_admit.sv
tests/unit/ingress/fakeram_256x128.sv
tests/unit/admit/rxv_admit_tb.sv
