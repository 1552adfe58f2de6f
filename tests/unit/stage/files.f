rtl/rxv_pkg.sv
rtl/rxv_sram_256x128.sv
rtl/rxv_clock_gate.sv
rtl/rxv_stage_pages.sv
rtl/rxv_stage_write.sv
rtl/rxv_stage_banks.sv
rtl/rxv_stage_plan.sv
rtl/rxv_stage_seq.sv
rtl/rxv_stage_out.sv
rtl/rxv_stage.sv
tests/unit/stage/fakeram_256x128.v
tests/unit/stage/stage_tb.sv
