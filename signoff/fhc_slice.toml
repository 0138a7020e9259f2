# ============================================================================
# fhc_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/fhc_slice.limits.toml"
design  = "designs/fhc_slice.json"

[files]
synth = "build/fhc_slice/1_synth.v"
def   = "build/fhc_slice/6_final.def"
gds   = "build/fhc_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fhc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_slice.shift.sdc"]

# Port budgets: every slice port faces a register of the top's strip
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fhc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fhc_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched after global placement"
