rtl/rxv_pkg.sv
rtl/rxv_conn_state_pkg.sv
rtl/rxv_sram_256x128.sv
rtl/rxv_clock_gate.sv
rtl/rxv_digest.sv
rtl/rxv_lane_scan.sv
rtl/rxv_pdu_marks.sv
rtl/rxv_west_in.sv
rtl/rxv_conn_store.sv
rtl/rxv_parse.sv
rtl/rxv_ingress.sv
tests/unit/ingress/fakeram_256x128.sv
tests/unit/ingress/ingress_tb.sv
