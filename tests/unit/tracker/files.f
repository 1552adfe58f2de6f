rtl/rxv_pkg.sv
rtl/rxv_clock_gate.sv
rtl/rxv_tracker_decisions.sv
rtl/rxv_tracker.sv
tests/unit/tracker/tracker_tb.sv
