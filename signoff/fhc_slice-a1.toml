# ============================================================================
# fhc_slice-a1.toml
# Sign-off configuration of the slice's A1 metal change
# ============================================================================
# Paths count from the project's root. The A1 design description names the
# A1 tree's sources. The build folders are variables, so that a layout made
# elsewhere can be judged with -D.

include = "signoff/fhc_slice.limits.toml"
design  = "$designs/fhc_slice.root.json"

[vars]
a0      = "build"
a1      = "build/a1"
designs = "build/a1/designs"

[files]
synth = "$a1/fhc_slice/1_synth.v"
def   = "$a1/fhc_slice/7_1_eco.def"
gds   = "$a1/fhc_slice/7_1_eco.gds"

# Metal-only change of the final A0 layout
[frozen]
start = "$a0/fhc_slice/6_final.def"
keep  = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]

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

# A1 bench: the threshold change touches admission only, so a hit keeps the
# latency that the A0 bench measured
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 6
