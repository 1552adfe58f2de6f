include = "signoff/sailor_rxv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sailor_rxv.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# FAULTS IN THE TRACKER'S ROOM
# One entry too few changes the capacity that the backpressure run counts. A count one bit short
# shows only where the entry count is a power of two: built with 16 entries, the tracker never
# takes a record. The bench and its mutants run the block as the RTL sets it (12), so the build
# with 16 runs outside them, as an own check (make bench-entries).
[[fault]]
patch = "tests/cases/tracker_room_faults.patch"
fails = "bench"

[[fault]]
name = "tracker_count"
patch = "tests/cases/tracker_count_faults.patch"
command = "make bench-entries"
says = "FAIL the backpressure run with 16 tracker entries"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/all_modes.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/all_modes.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each synchronized into its own domain by rxv_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# Flags and toggles between the core and APB domains, each into a two-flop rxv_sync of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_admit.core_ready", "u_regs.u_apb.req", "u_regs.u_core.ack", "u_regs.u_core.cmd_valid",
        "u_regs.u_core.finish_toggle", "u_sweep.td_busy", "u_regs.u_core.running"]
reason = "single-bit levels and toggles, each read only through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.req_write", "u_regs.u_apb.req_wdata", "u_regs.u_apb.req_addr", "u_regs.u_apb.conn_sel",
        "u_regs.u_apb.conn_flags", "u_regs.u_apb.conn_icd", "u_regs.u_apb.conn_maxh2c"]
to = ["u_regs.u_core.cap_write", "u_regs.u_core.cap_wdata", "u_regs.u_core.cap_addr", "u_regs.u_core.cap_sel",
      "u_regs.u_core.cap_cfg"]
reason = "the APB side holds the request fields while req is up; the core captures them once, on the first cycle that the synchronized req is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.ans_data", "u_regs.u_core.ans_error"]
to = ["u_regs.u_apb.apb_prdata", "u_regs.u_apb.apb_pslverr"]
reason = "the core holds its answer until the request drops; the APB side takes it when the synchronized ack is seen"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 15; the APB write bus is 32 bits wide by the interface"

# FROZEN OUTLINE
# Fixed at RTL freeze. The bounds allow for the figures' rounding only.
[[goal]]
figure = "die_width_um"
min = 407.861
max = 407.863

[[goal]]
figure = "die_height_um"
min = 255.959
max = 255.961

[[goal]]
figure = "core_width_um"
min = 405.701
max = 405.703

[[goal]]
figure = "core_height_um"
min = 253.799
max = 253.801
