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

**Release 1.2** is built and signed off from commit `e932be7`; later
commits change documents and records only. It is the area recovery of the
design (`runs/area_recovery_1.rst`, `runs/area_recovery_2.rst`,
`runs/area_recovery_3.rst`, specification sections 5.4 to 5.7 and 6):

- The slice's result queue is cut from eight entries to seven, clock gates
  replace the top's hold multiplexers, and synthesis runs at high effort
  with an area goal. The top synthesizes to 42,609 cells (release 1.1:
  47,331) and the slice to 19,656 (20,380).
- The top stands on an outline derived again at 52%: 790 rows, 473.7 x
  215.5 um (2.20:1, 51.7% final). Its hold is repaired after detailed
  routing on extracted wires, only at the ends short of a 13 ps margin,
  instead of on the global routes. The slice's outline stays (54.7%).
- The block places 157,838 cells (168,297) against the estimate of about
  122,000; the top's hold buffers fall from 5,837 to 3,889 and its repair
  cells by class from 12,181 to 10,726.

`make signoff` ran once from a clean checkout of `e932be7` in 108 minutes,
and its summary ends "every step passed and every level is signed off":
`SIGNOFF PASS fhc_slice` (28 checks), `SIGNOFF PASS fhc_top` (29),
`SIGNOFF PASS fhc_slice-a1` (29) and `SIGNOFF PASS fhc_top-a1` (30).
`signoff run --release` on each of the four levels of that build ended
SIGNOFF PASS on all four, with the record compared in each: `fhc_slice` 29
checks passed, `fhc_top` 30, `fhc_slice-a1` 30 and `fhc_top-a1` 31
(`runs/release_4.rst`).

The previous release, 1.1, is commit `9a051a9` (`runs/release_3.rst`), and
is built from its own commit: the top on release 1.1's 52% outline of 798
rows, 473.7 x 217.6 um, with release 1.0.1's slice and RTL. Release 1.0.1
is commit `edf964b` (`runs/release_2.rst`).

**RTL freeze.** Release 1.1's RTL is frozen at commit `d57be04`; release 1.2
changes it in commits `40263e9`, `141cc61` and `87f4ef3`. A1's RTL is the RTL
with the patch `eco/a1_rtl.patch`, which make applies to a copy of the tree
in `build/a1/tree`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), and
are those of release 1.2; release 1.1's are in `runs/release_3.rst` and
release 1.0.1's top figures in `runs/release_2.rst`. Every figure that rests
on the SRAMs' typical-only model is an estimate. A1 figures are given where
they differ from A0's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 5% OCV | WNS >= 0 | +66.6 ps; A1 +66.7 ps | +13.1 ps; A1 +13.0 ps | `release_4` |
| Hold at FF | >= 0 | +8.1 ps (A1 the same) | +3.7 ps (A1 the same) | `release_4` |
| Flat timing across the hierarchy, every corner and mode | >= 0 | | setup +19.7 ps, FF hold +1.5 ps; A1 +19.7 ps, +1.7 ps | `release_4` |
| Lookup interval, 32 / 128-byte handles | 4 / 10 cycles | | 4.00 / 10.00 (A1 the same) | top bench `workload`, `release_4` |
| Hot-handle recovery after its fill | derived bound, A0 93 / A1 118 cycles (interface datasheet, 5.8) | | 55; A1 95 | top bench `hot_handle`, `release_4`, `hot_handle_goal` |
| Slice hit latency | 7 cycles | 6 | | slice bench `latency` |
| Die area | 18,700 / 104,800 um2 | 18,224 um2 | 102,072 um2 | `release_4` |
| Die, aspect | 1.6:1 / 2:1 | 107.1 x 170.1 um, 1.59:1 | 473.7 x 215.5 um, 2.20:1 | `release_4` |
| Utilization (own script), placed / final | 54% / 52% | 51.2% / 54.7% | 48.1% / 51.7% | `area_recovery_3`, `release_4` |
| Channels between slices | 12 um | | 4 um | `release_4` |
| Cells after synthesis | 52,000 / 36,000 | 19,656 | 42,609 (pending) | `release_4` |
| Placed cells (fill, tap and decap apart) | about 122,000 for the block | 24,735 (taps 2,492) | 58,898 (taps 2,969); block 157,838 | `size-fhc_slice`, `size-fhc_top` |
| Hold buffers: scan shift / SRAM / functional | | 883 / 237 / 374 | 1,933 / 11 / 1,945 | `size-fhc_slice`, `size-fhc_top` |
| Scan chain length | 256 flops | 238 with top stages | 255 | `release_4` |
| SLVT share | 28% | 2.0% | 9.3% | `release_4` |
| Spare cells | about 2%, 20 um | 1.87%, 15.1 um; ties 6.0 um | 2.20%, 16.9 um; ties 5.5 um | `release_4` |
| A1 change from spares | under 30 gates each | 4 gates, 13 nets rerouted | 14 gates | `release_4` |
| Static IR drop | 1.5% a level | 0.33% | 0.77% | `release_4` |
| Insertion delay | 350 / 595 ps | 261.1 ps | 442.5 ps block-wide (A1 the same) | `release_4` (flops and SRAMs, SS) |
| Skew | 80 / 100 ps | 27.1 ps | 69.0 ps block-wide; A1 68.9 ps | `release_4` |
| Router and DRC faults | 0 | 0 and 0 (3 draws, 74 of 198 windows) | 0 and 0 (3 draws, 318 of 1,056 windows at each revision) | `release_4` |
| Equivalence, final netlist against RTL | proof | A0 and A1 equivalent; A0 differs from A1 | A0 and A1 equivalent (slices boxed); A0 differs in the A1 case (gate level) | `release_4` |
| Base layers of A1 against A0, below M1 | no difference | none | none | `release_4` |
| Reset: no control output unknown | none | none | none | `release_4` |
| Scan shift through every chain | all | 28 of 28 | 182 of 182 | `release_4` |
| Coverage, lines and branches | 90% | 100%, 100% | 98.8%, 98.6% | `release_4` |
| Mutants, all and control | 85% / 70% | 100% / 85%; A1 96.7% / 80% | 96.7% / 95%; A1 93.3% / 95% | `release_4` |

## Open items

- The top synthesizes to 42,609 cells (47,331 in release 1.1) against its
  ceiling of 36,000, after three recovery changes; the four hash lanes are
  about 20,000 of them. Listed in `signoff/pending`.
- The block places 157,838 cells (168,297 in release 1.1) against its
  estimate of about 122,000; hold repair adds 9,865 of them and setup, slew
  and load repair 18,039. At the top the request and fill ports' 473 and
  687 hold buffers follow from their minimum input delay of 0: an early
  clock branch for the port registers is bounded by the window of 5% of the
  period that sign-off keeps port registers in, and placement regions that
  would keep each hash lane together close their boxes to every other unit;
  neither was taken (`runs/area_recovery_2.rst`).
- Hold margins are thin: the top's sign-off hold at FF is +3.7 ps and flat
  timing across the hierarchy holds at FF with 1.5 ps at A0 and 1.7 ps at
  A1. The top is synthesized against the slice's views and its clock tree
  follows the slice's insertion delay, so any slice change moves the whole
  top and has to be judged by flat timing (`runs/area_recovery_3.rst`,
  section 6).
- The layout tool's hold repair after routing is set, in `tools/`, to mend
  only the ends that miss its margin; another layout tool would pad as its
  own default does.
- The top's merge nodes and response queue keep depths 2 and 8, above
  what latency alone needs, since less would miss the hot-handle bound or
  the stated permission-cache rate (specification, section 5.5).
- Release 1.2's runs leave mutants alive at every level, with every score
  above its limit: at the top 1 of 30 and 1 of 20 control (A1: 2 and 1), at
  the slice none of 30 and 3 of 20 control (A1: 1 and 4). The eight distinct
  survivors are classed in `runs/mutants_3.rst`. Three change no port, and
  two are out of reach under the A1 ready rule. Two change ports that the
  locked benches miss:
  - tree bit 2 of set 0x2c (slice mutant 107), whose victim order only the
    top bench checks, and that in set 0xd9;
  - entry 14's release reading entry 15's state (A1 slice mutant 19), since
    the A1 bench frees the two held entries in one order only.
  The top's ring counter copy mutant makes the copy follow 20 ns sooner,
  within the datasheet's bound, and is a crossing fault that a zero-delay
  simulation does not show.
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
