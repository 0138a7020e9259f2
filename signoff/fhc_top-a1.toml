# ============================================================================
# fhc_top-a1.toml
# Sign-off configuration of the top's A1 metal change
# ============================================================================
# Paths count from the project's root. The A1 design description names the
# A1 tree's sources. The build folders are variables, so that a layout made
# elsewhere can be judged with -D.

include = "signoff/fhc_top.limits.toml"
design  = "$designs/fhc_top.root.json"

[vars]
a0          = "build"
a1          = "build/a1"
designs     = "build/a1/designs"
slice_views = "build/a1/fhc_slice/views_final"

[files]
synth = "$a1/fhc_top/1_synth.v"
def   = "$a1/fhc_top/7_1_eco.def"
gds   = "$a1/fhc_top/7_1_eco.gds"

# Metal-only change of the final A0 layout. The four slices are the A1
# slice, whose own change is judged in its own run.
[frozen]
start = "$a0/fhc_top/6_final.def"
keep  = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fhc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_top.shift.sdc"]

# Hardened slice of A1, four copies
[[macro]]
name = "fhc_slice"
lef  = "$slice_views/fhc_slice.lef"
gds  = "$a1/fhc_slice/7_1_eco.gds"
lib  = { slow = "$slice_views/fhc_slice_slow.lib", typical = "$slice_views/fhc_slice_typical.lib", fast = "$slice_views/fhc_slice_fast.lib" }

# Memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fhc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fhc_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous and enter through reset synchronisers"

# Between the core clock and the ring clock (interface datasheet, key and
# counter crossings)
[[crossing]]
scheme = "synchroniser"
from   = ["u_event_counters.acknowledge_q", "u_key_control.acknowledge_q", "u_key_control.key_loaded_q",
          "u_key_control.request_q", "u_ring_registers.acknowledge_q", "u_ring_registers.request_q",
          "u_ring_registers.snapshot_request_q"]
reason = "one-bit handshake levels, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_event_counters.counter_values"]
to     = ["u_ring_registers.count_copy_q"]
reason = "counter snapshot, held by the core until the ring side's request is acknowledged; the copy is enabled from the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_registers.committed_key_q"]
to     = ["u_key_control.key"]
reason = "committed key, held by the ring side while a key request or commit is open; the core loads it on the synchronised request or acknowledge"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and chains are stitched after global placement"

# Recovery from a hot handle at the bound that the interface datasheet
# derives for A1 (section 5.8). Two tracker entries stay free, so more hot
# lookups wait in the lanes and are hashed again after the fill.
[[goal]]
figure = "bench_hot_handle_recovery_cycles"
max    = 118

# The same bound in its worst case, every interleaved lookup in the hot
# handle's slice
[[goal]]
figure = "bench_hot_handle_worst_recovery_cycles"
max    = 118

# Coverage
[[coverage.exclude]]
module = "fhc_fill_router"
text   = ["default: begin"]
reason = "the flush state register is loaded only with its three named states, so no input leads to the fourth code of its two bits"
