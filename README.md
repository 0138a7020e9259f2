# Nules-FHC

Nules-FHC is the NFS file-handle lookup and export-permission cache of a
file-serving DPU, in ASAP7 at 1.125 GHz. Four hash lanes compute a keyed
SipHash-1-3 fingerprint of each handle, four hardened slices (4-way, 256-set
handle caches with miss trackers) resolve it, and a 2-way permission cache at the
top applies flavor and operation checks, root squash and all-squash. The block
has 36 SRAMs and answers out of order on its west port; firmware fills and
invalidates the caches over the north port and loads the hash key over a 100 MHz
ring.

![Top level after routing: the clock tree's wires over the permission SRAM column, four slices along the south and the top logic in the north strip](doc/images/fhc_top_final.png)

**Status.** Both levels are routed to GDS. The slice's whole sign-off run ends
`SIGNOFF PASS fhc_slice` (record `runs/signoff_fhc_slice_2.rst`). The top's
whole sign-off run ends `SIGNOFF FAIL` on one DRC rule in the slice's vias
(`runs/signoff_fhc_top_3.rst`); it and the other open items are listed below. The project's own checks pass on both final layouts, flat
timing across the hierarchy included (`runs/own_checks_2.rst`).

**RTL freeze.** The RTL is frozen at commit `d57be04` (the last change to
`rtl/`); both levels' layouts and sign-off runs above are of that RTL. Later
RTL changes need a reason from a report, a review or a failing test, named in
their commit.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Every
figure that rests on the SRAMs' typical-only model is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 5% OCV | WNS >= 0 | +28.7 ps | +22.9 ps | `signoff_fhc_slice_2`, `signoff_fhc_top_3` |
| Hold at FF | >= 0 | +5.8 ps | +4.4 ps | `signoff_fhc_slice_2`, `signoff_fhc_top_3` |
| Flat timing across the hierarchy, every corner and mode | >= 0 | | setup +18.0 ps, hold +4.5 ps (FF) | `own_checks_2` |
| Lookup interval, 32-byte handles | 4 cycles | | 4.00 | top bench `workload` |
| Lookup interval, 128-byte handles | 10 cycles | | 10.00 | top bench `workload` |
| Slice hit latency | 7 cycles | 6 | | slice bench `latency` |
| Cells after synthesis | 52,000 / 36,000 | 20,380 | 47,365 | `signoff_fhc_slice_2`, `signoff_fhc_top_3`; the top exceeds its ceiling |
| Utilization (own script), placed / final | 54% / 52% | 52.8% / 57.3% | 40.9% / 47.3% | `own_checks_2`; the top misses (see below) |
| Die, aspect | 1.6:1 / 2:1 | 107.1 x 170.1 um, 1.59:1 | 473.7 x 226.3 um, 2.09:1 | `own_checks_2` |
| Channels between slices | 12 um | | 4 um | `own_checks_2` |
| Scan chain length | 256 flops | 246 with top stages | 255 | `own_checks_2` |
| SLVT share | 28% | 3.6% | 13.1% | `own_checks_2`, `scripts/vt_share.py` |
| Spare cells | about 2%, 20 um | 1.85%, 15.5 um | 1.92%, 19.3 um | `own_checks_2` |
| Static IR drop | 1.5% a level | 0.25% | 0.77% | `signoff_fhc_slice_2`, `signoff_fhc_top_3` |
| Insertion delay | 350 / 595 ps | 261.6 ps | 415.6 ps block-wide | `own_checks_2` (flops and SRAMs, SS) |
| Skew | 80 / 100 ps | 28.3 ps | 45.9 ps block-wide | `own_checks_2` (flops and SRAMs, SS) |
| Router and DRC faults | 0 | 0 and 0 | 0 and 1,829 (M4.W.3, in the slice's vias; pending) | `signoff_fhc_slice_2`, `signoff_fhc_top_3` |
| Reset: no control output unknown | none | none (RTL and netlist) | none (RTL and netlist) | `own_checks_2` |
| Scan shift through every chain | all | 28 of 28 | 182 of 182 | `own_checks_2` |
| Coverage, lines and branches | 90% | 100%, 100% | 98.8%, 98.6% | `signoff_fhc_slice_2`, `signoff_fhc_top_3` |

## Open items

- The top's utilization is 47.3% on the final layout (40.9% at placement)
  against 52%. The strip's depth is set by the buses that cross it; outlines
  that reach 51% overflow the router (record `runs/fhc_top_outline.rst`).
  Listed in `signoff/pending`.
- The top synthesizes to 47,365 cells against its ceiling of 36,000 (the four
  hash lanes are about 20,000 of them). The sign-off size check allows 1.5 times
  the ceiling for a synthesized netlist. Listed in `signoff/pending`.
- The top's whole sign-off run ends `SIGNOFF FAIL fhc_top: 28 passed; failed:
  drc`: 1,829 markers of rule M4.W.3, all on the slice's own via
  `VIA45_1_2_58_58` (M4 four minimum widths tall). The slice's own run, whose
  deck ran on a draw of windows, did not meet it, so the slice's PASS stands
  with this fault in its layout. Listed in `signoff/pending`; the mend is in
  the slice's power grid, then both levels run again.
- The top bench catches exactly the 14 of 20 control mutants that the bar
  asks; the survivors change nothing that the interface datasheet requires at
  the ports.
- Hold at FF is 4.5 ps in flat timing, against 5.8 ps in either level's own
  sign-off run: the 6 ps that the slice keeps in hand for this is nearly spent.
- The A1 respin (two metal-only changes from spares) is not started.

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. `build/` is a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model tests, the slice through global placement, equivalence of that netlist, early constraint checks of both levels, both benches with coverage and mutants |
| `make synth` | synthesis of both levels |
| `make place` | both levels through detailed placement, with pictures |
| `make fhc_slice-final`, `make fhc_top-final` | a level from synthesis to its routed database and GDS (the slice also to its views) |
| `make fhc_slice-handoff` | the slice's hand-off set: abstract LEF, Liberty at each corner, netlist, SPEF, constraints, GDS |
| `make signoff-fhc_slice`, `make signoff-fhc_top` | the whole sign-off run of a level (the slice first) |
| `make fhc_slice-checks`, `make fhc_top-checks` | the project's own checks: outline, spares, chains and SLVT share on the final layout, reset X-check, scan shift, clock tree (slice) and flat timing across the hierarchy (top, after both sign-off runs) |
| `make results` | every result from the committed files, one step a make call |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/integration.rst`: views, clocks, resets and the rules for firmware.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the run table and records.
