rtl/rxv_pkg.sv
rtl/rxv_regs_pkg.sv
rtl/rxv_sync.sv
rtl/rxv_clock_gate.sv
rtl/rxv_apb_slave.sv
rtl/rxv_core_regs.sv
rtl/rxv_conn_flags.sv
rtl/rxv_event_queue.sv
rtl/rxv_regs.sv
rtl/rxv_sweep.sv
tests/unit/regs/regs_tb.sv
