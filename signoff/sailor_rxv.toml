include = "signoff/sailor_rxv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/sailor_rxv.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
