# ============================================================================
# fhc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/fhc_top.limits.toml"
design  = "designs/fhc_top.json"

[vars]
slice_views = "build/fhc_slice/views_final"

[files]
synth = "build/fhc_top/1_synth.v"
def   = "build/fhc_top/6_final.def"
gds   = "build/fhc_top/6_final.gds"

# Recovery from a hot handle at the bound that the interface datasheet
# derives for A0 (section 5.8)
[[goal]]
figure = "bench_hot_handle_recovery_cycles"
max    = 93

# The same bound in its worst case, every interleaved lookup in the hot
# handle's slice
[[goal]]
figure = "bench_hot_handle_worst_recovery_cycles"
max    = 93

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fhc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_top.shift.sdc"]

# Hardened slice, four copies
[[macro]]
name = "fhc_slice"
lef  = "$slice_views/fhc_slice.lef"
gds  = "build/fhc_slice/6_final.gds"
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

# Coverage
[[coverage.exclude]]
module = "fhc_fill_router"
text   = ["default: begin"]
reason = "the flush state register is loaded only with its three named states, so no input leads to the fourth code of its two bits"
