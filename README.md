# Nules-FHC

Nules-FHC is the NFS file-handle lookup and export-permission cache of a
file-serving DPU, in ASAP7 at 1.125 GHz. Four hash lanes compute a keyed
SipHash-1-3 fingerprint of each handle, four hardened slices (4-way, 256-set
handle caches with miss trackers) resolve it, and a 2-way permission cache at the
top applies flavor and operation checks, root squash and all-squash. The block
has 36 SRAMs and answers out of order on its west port; firmware fills and
invalidates the caches over the north port and loads the hash key over a 100 MHz
ring.

![Top level after detailed placement: permission SRAMs in the west column, four slices along the south, top logic in the north strip](doc/images/fhc_top_placed.png)

The design is **not signed off**. The slice has been taken to a routed,
extracted layout and GDS, and its whole sign-off run ends `SIGNOFF PASS
fhc_slice` (record `runs/signoff_fhc_slice_1.rst`), and the project's own
clock-tree, reset and scan-shift checks pass on it (`runs/own_checks_fhc_slice_1.rst`). The top has been synthesized and
placed; its clock tree, routing, GDS and sign-off are still to come. The open
items are listed below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Timing
after placement uses ideal clocks and estimated wires, and every figure that
rests on the SRAMs' typical-only model is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 5% OCV | WNS >= 0 | +30.0 ps | +11.7 ps (placed, ideal clock) | slice `signoff_fhc_slice_1`, top `place_2` |
| Hold at FF | >= 0 | +4.1 ps | not measured | slice `signoff_fhc_slice_1` |
| Lookup interval, 32-byte handles | 4 cycles | | 4.00 | top bench `workload` |
| Lookup interval, 128-byte handles | 10 cycles | | 10.00 | top bench `workload` |
| Slice hit latency | 7 cycles | 6 | | slice bench `latency` |
| Cells after synthesis | 52,000 / 36,000 | 20,692 | 47,494 | first synthesis; the top exceeds its ceiling |
| Utilization | 54% / 52% | 52.8% | 40.3% | slice `signoff_fhc_slice_1`, top `place_2`; the top misses (see below) |
| Aspect | 1.6:1 / 2:1 | 1.6:1 | 2.09:1 | `place_2` |
| Channels between slices | 12 um | | 4 um | `place_2` |
| Scan chain length | 256 flops | 252 with top stages | 255 | `place_2` |
| SLVT share | 28% | 4.0% | 3.9% | `place_2`, `scripts/vt_share.py` |
| Spare cells | about 2%, 20 um | 2.01%, 15.0 um | 2.24%, 18.9 um | `place_2` |
| Static IR drop | 1.5% a level | 0.27% | 1.11% (default activity) | slice `signoff_fhc_slice_1`, top `place_2`; estimates |
| Insertion delay | 350 / 595 ps | 264.1 ps | not measured | slice `own_checks_fhc_slice_1` (flops and SRAMs, SS) |
| Skew | 80 / 100 ps | 30.2 ps | not measured | slice `own_checks_fhc_slice_1` (flops and SRAMs, SS) |
| Router and DRC faults | 0 | 0 and 0 | not routed | slice `signoff_fhc_slice_1` |
| Reset: no control output unknown | none | none (RTL and netlist) | not run | slice `own_checks_fhc_slice_1` |
| Scan shift through every chain | all | 28 of 28 | not run | slice `own_checks_fhc_slice_1` |

## Open items

- The top's utilization is 40.3% against 52%. The strip's depth is set by the
  buses that cross it; outlines that reach 51% overflow the router (record
  `runs/fhc_top_outline.rst`).
- The top synthesizes to about 47,500 cells against its ceiling of 36,000 (the
  four hash lanes are about 20,000 of them). The sign-off size check allows 1.5
  times the ceiling for a synthesized netlist.
- The top's clock tree, hold, routing, GDS and sign-off, the hand-off views of
  both levels, flat timing across the hierarchy, and the project's own checks
  at the top are not done yet.
- The top bench catches exactly the 14 of 20 control mutants that the bar
  asks; the survivors change nothing that the interface datasheet requires at
  the ports.

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. `build/` is a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model tests, the slice through global placement, equivalence of that netlist, early constraint checks of both levels, both benches with mutants |
| `make synth` | synthesis of both levels |
| `make place` | both levels through detailed placement, with pictures |
| `make fhc_slice-final` | the slice from synthesis to its routed database, GDS and views |
| `make fhc_slice-checks` | the project's clock-tree, reset and scan-shift checks on the slice |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/integration.rst`: views, clocks, resets and the rules for firmware.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the run table and records.
