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

**Status.** Both levels of both revisions are routed to GDS. A0 is the closed
layout of the frozen RTL. A1 is its metal-only respin from spare gates, with
the two changes of the requirements (gid 0 squashed under root squash, and
`lookup_ready` falling at two free tracker entries).

Release 1.1 is commit `9a051a9`. It puts the top on its 52% outline
(`runs/fhc_top_outline_3.rst`): no crosstalk cures of the layout tool over
the slices, the fill ports over the middle of the slice row, and a die of
473.7 x 217.6 um (aspect 2.18, final utilization 52.3%). The slice, its views
and the RTL are those of release 1.0.1. `make signoff` ran on it from a clean
checkout in 98 minutes, and its summary ends "every level is signed off":
`SIGNOFF PASS fhc_slice`, `SIGNOFF PASS fhc_top`, `SIGNOFF PASS fhc_slice-a1`
and `SIGNOFF PASS fhc_top-a1` (28, 29, 29 and 30 checks passed).
`signoff run --release` on each of the four levels of that build ended
SIGNOFF PASS on all four, with the record compared in each: `fhc_slice` 29
checks passed, `fhc_top` 30, `fhc_slice-a1` 30 and `fhc_top-a1` 31
(`runs/release_3.rst`).

The previous release, 1.0.1, is commit `edf964b` (`runs/release_2.rst`). It
keeps release 1.0's layouts, whose top is at 49.7% utilization, and is built
from its own commit.

**Release 1.2, in progress.** The main branch carries the area recovery of
release 1.2, which is not yet released: `make signoff` from a clean
checkout, the release bars and the DRC draws have not run on its final
commit. The slice's result queue is cut from eight entries to seven, clock
gates replace the top's hold multiplexers, and synthesis runs at high
effort with an area goal (`runs/area_recovery_1.rst`, specification
section 5.7). The top synthesizes to 42,695 cells (release 1.1: 47,331) and
the slice to 19,656 (20,380). The top stands on an outline derived again at
52%, 790 rows and 473.7 x 215.5 um (2.20:1, 51.8% final); its hold is
repaired after detailed routing on extracted wires instead of on the global
routes, and spare clusters no longer stand on a macro
(`runs/area_recovery_2.rst`). The block places 159,214 cells (168,297).
Whole sign-off runs with `--record` in the working folder at commit
`d134d7c` give `SIGNOFF PASS fhc_top` (29 checks; setup +18.4 ps, hold
+11.2 ps, 299.78 mW against 303.23 mW) and `SIGNOFF PASS fhc_top-a1` (30
checks with frozen; setup +18.2 ps, hold +11.2 ps, hot-handle recovery 95
cycles against 118), and a clean-checkout run of the slice, whose layout
is unchanged since, `SIGNOFF PASS fhc_slice` (28; +46.4 ps, +8.5 ps,
63.20 mW) and `SIGNOFF PASS fhc_slice-a1` (29). Flat timing across the
hierarchy passes at every corner and mode (FF hold +8.5 ps). The tables
below give release 1.1's figures.

**RTL freeze.** Release 1.1's RTL is frozen at commit `d57be04`; release 1.2
changes it in commits `40263e9`, `141cc61` and `87f4ef3`. A1's RTL is the RTL
with the patch `eco/a1_rtl.patch`, which make applies to a copy of the tree
in `build/a1/tree`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), and
are those of release 1.1; release 1.0.1's top figures are in
`runs/release_2.rst`. Every
figure that rests on the SRAMs' typical-only model is an estimate. A1 figures
are given where they differ from A0's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 5% OCV | WNS >= 0 | +32.6 ps (A1 the same) | +37.3 ps; A1 +37.4 ps | `release_3` |
| Hold at FF | >= 0 | +9.9 ps (A1 the same) | +7.0 ps; A1 +6.2 ps | `release_3` |
| Flat timing across the hierarchy, every corner and mode | >= 0 | | setup +32.6 ps, FF hold +3.4 ps; A1 +32.6 ps, +2.4 ps | `release_3` |
| Lookup interval, 32 / 128-byte handles | 4 / 10 cycles | | 4.00 / 10.00 (A1 the same) | top bench `workload` |
| Hot-handle recovery after its fill | derived bound, A0 93 / A1 118 cycles (interface datasheet, 5.8) | | 55; A1 95 | top bench `hot_handle`, `release_3`, `hot_handle_goal` |
| Slice hit latency | 7 cycles | 6 | | slice bench `latency` |
| Die area | 18,700 / 104,800 um2 | 18,224 um2 | 103,096 um2 | `release_3` |
| Die, aspect | 1.6:1 / 2:1 | 107.1 x 170.1 um, 1.59:1 | 473.7 x 217.6 um, 2.18:1 | `release_3` |
| Utilization (own script), placed / final | 54% / 52% | 52.8% / 56.3% | 47.9% / 52.3% | `fhc_top_outline_3`, `release_3` |
| Channels between slices | 12 um | | 4 um | `release_3` |
| Cells after synthesis | 52,000 / 36,000 | 20,380 | 47,331 (pending) | `release_3` |
| Placed cells (fill, tap and decap apart) | about 122,000 for the block | 25,463 (taps 2,492) | 66,445 (taps 3,057); block 168,297 | `size-fhc_slice`, `size-fhc_top` |
| Hold buffers: scan shift / SRAM / functional | | 813 / 140 / 429 | 3,192 / 18 / 2,627 | `size-fhc_slice`, `size-fhc_top` |
| Scan chain length | 256 flops | 244 with top stages | 255 | `release_3` |
| SLVT share | 28% | 2.6% | 8.5% | `release_3` |
| Spare cells | about 2%, 20 um | 1.88%, 15.5 um | 2.11%, 17.0 um | `release_3` |
| A1 change from spares | under 30 gates each | 4 gates, 13 nets rerouted | 14 gates | `a1_eco`, `release_3` |
| Static IR drop | 1.5% a level | 0.25% | 0.77% | `release_3` |
| Insertion delay | 350 / 595 ps | 263.4 ps | 432.3 ps block-wide; A1 432.7 ps | `release_3` (flops and SRAMs, SS) |
| Skew | 80 / 100 ps | 28.1 ps | 59.2 ps block-wide; A1 59.7 ps | `release_3` |
| Router and DRC faults | 0 | 0 and 0 (3 draws, 79 of 198 windows, `release_2`) | 0 and 0 (3 draws, 319 of 1,056 windows) | `release_3` |
| Equivalence, final netlist against RTL | proof | A0 and A1 equivalent; A0 differs from A1 | A0 and A1 equivalent (slices boxed); A0 differs in the A1 case (gate level) | `release_3` |
| Base layers of A1 against A0, below M1 | no difference | none | none | `release_3` |
| Reset: no control output unknown | none | none | none | `release_3` |
| Scan shift through every chain | all | 28 of 28 | 182 of 182 | `release_3` |
| Coverage, lines and branches | 90% | 100%, 100% | 98.8%, 98.6% | `release_3` |
| Mutants, all and control | 85% / 70% | 100% / 85% | 93.3% / 90%; A1 90% / 90% | `release_3` |

## Open items

- The top synthesizes to 42,695 cells on the main branch (47,331 in release
  1.1) against its ceiling of 36,000, after three recovery changes; the four
  hash lanes are about 20,000 of them. Listed in `signoff/pending`.
- The block places 159,214 cells on the main branch (168,297 in release
  1.1) against its estimate of about 122,000; hold repair adds 10,718 of
  them and setup, slew and load repair 18,243. At the top the request and
  fill ports' 747 and 688 hold buffers follow from their minimum input delay
  of 0: an early clock branch for the port registers is bounded by the
  window of 5% of the period that sign-off keeps port registers in, and
  placement regions that would keep each hash lane together close their
  boxes to every other unit; neither was taken (`runs/area_recovery_2.rst`).
- The slice fails the floorplan check's new item `spare ties`: its spare
  clusters 15 and 19 are parted over SRAMs, 38.3 and 38.5 um from their tie
  cells (at most 20), so `make fhc_slice-checks` fails. The slice's sign-off
  run passes its slew check. Moving those clusters off the SRAMs changes the
  slice's layout and views, and so the top's; not yet done
  (`runs/area_recovery_2.rst`, section 7).
- In release 1.1, flat timing across the hierarchy held at FF with 3.4 ps
  at A0 and 2.4 ps at A1 (`runs/release_3.rst`).
- The top's merge nodes and response queue keep depths 2 and 8, above
  what latency alone needs, since less would miss the hot-handle bound or
  the stated permission-cache rate (specification, section 5.5).
- Two of the top's twenty control mutants survive (a permission-cache field
  register reloaded on empty stages, a PLRU row cleared at other sets); no
  port shows either (`runs/mutants_top_2.rst`).
- The equivalence checker gives no answer on the top's A0 netlist against the
  A1 RTL within its budget (`make a1-equiv-a0-fhc_top` fails). The difference
  is shown by the top bench's A1 case on the gate netlists instead.
- Each hand-off set has one SPEF for all three corners, because the kit's
  extraction rules hold a single model.
- The top testbench draws its hash key from two random calls in one
  concatenation, whose order the language leaves open, so the simulator and
  the sign-off command's bench build get other keys for the same seed (the
  hot-handle figure is 81 and 96 cycles in the simulator, within the bounds).
  The testbench is under the specification's lock (`runs/hot_handle_goal.rst`).

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. `build/` is a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model tests, the bad cases of the project's checks, the slice through global placement, equivalence of that netlist, early constraint checks of both levels, both benches with coverage and mutants |
| `make synth` | synthesis of both levels |
| `make place` | both levels through detailed placement, with pictures |
| `make fhc_slice-final`, `make fhc_top-final` | a level from synthesis to its routed database and GDS (the slice also to its views) |
| `make fhc_slice-handoff` | the slice's hand-off set: abstract LEF, Liberty at each corner, netlist, SPEF, constraints, GDS |
| `make signoff-fhc_slice`, `make signoff-fhc_top` | the whole sign-off run of a level (the slice first) |
| `make fhc_slice-checks`, `make fhc_top-checks` | the project's own checks: outline, spares, chains and SLVT share on the final layout, reset X-check, scan shift, clock tree (slice) and flat timing across the hierarchy (top, after both sign-off runs) |
| `make a1-tree`, `make fhc_slice-a1`, `make fhc_top-a1` | the A1 tree (RTL and bench patches applied) and the metal-only A1 change of each level's final A0 database |
| `make signoff-fhc_slice-a1`, `make signoff-fhc_top-a1` | the whole sign-off run of an A1 level |
| `make a1-checks`, `make a1-own-checks`, `make base_layers-fhc_slice`, `make base_layers-fhc_top` | A1's equivalence and gate-level case, its own checks and flat timing, and the comparison of its base layers with A0 |
| `make handoff` | the hand-off sets of A0 and A1 in `build/handoff/REVISION/LEVEL` |
| `make signoff` | every level of A0 and A1 from a clean checkout to GDS, every whole sign-off run, the own checks and the hand-off sets |
| `make results` | the A0 results alone, one step a make call |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and sizes.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/integration.rst`: views, clocks, resets and the rules for firmware.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the run table and records.
