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

**Release 1.2.1** is built from commit `42f1cb2`; later commits change
documents and records only. It keeps release 1.2's RTL, constraints, flow
and layouts, whose DEF and GDS files came out byte for byte equal, and
changes the testbenches (`runs/benches_2.rst`):

- Every random draw is a statement of its own, so the simulator and the
  sign-off command's bench build run the same stimulus and print the same
  figures for a seed. Hot-handle recovery is 81 cycles at A0 and 100 at A1
  in the drawn case, and 87 and 112 in the bound's worst case, which is now
  a case of the top bench with a goal at each revision (bounds 93 and 118).
- The victim order is checked in every set of the slice and of all four
  slices at the top, ECC in every bit and way, the A1 holds are released in
  both orders, and an A1 check asserts that no lookup takes tracker entry 14
  or 15. Each new check fails on a copy of the RTL with its fault
  (`make slice-bad-cases`, `make top-bad-cases`).
- A new case, core resets swept over a counter snapshot exchange, fails on
  the design at both revisions (`runs/counter_exchange_fault.rst`). It stays
  on, its failures are pending, and both tops are therefore SIGNOFF OPEN.

`make signoff` ran once from a clean checkout of `42f1cb2` in 102 minutes
(`runs/release_5.rst`). Every step passed, and the A0 and A1 DEF and GDS
files of both levels came out byte for byte equal to release 1.2's, so
release 1.2's three DRC draws at each level stand. The verdicts are
`SIGNOFF PASS fhc_slice` (28 checks), `SIGNOFF PASS fhc_slice-a1` (29),
`SIGNOFF OPEN fhc_top` (25 passed) and `SIGNOFF OPEN fhc_top-a1` (26 passed);
at both tops only the bench, gate-level simulation, coverage and mutant checks
are open, on the known fault's case alone. `signoff run --release` on the four
levels of that build: `fhc_slice` SIGNOFF PASS (29 passed, record 15 of 15),
`fhc_slice-a1` SIGNOFF PASS (30, record 15 of 15), `fhc_top` SIGNOFF FAIL (26
passed; bench, coverage, mutants and gate-level simulation fail on that case,
record 19 of 19) and `fhc_top-a1` SIGNOFF FAIL (27 passed, the same four failing, record 19 of
19). Release 1.2.1 is therefore
signed off at the slices and not at the tops.

The previous release, 1.2, is commit `e932be7` (`runs/release_4.rst`), and
is built from its own commit; it was signed off at all four levels with the
testbenches of that commit. Release 1.1 is commit `9a051a9`
(`runs/release_3.rst`), and release 1.0.1 is commit `edf964b`
(`runs/release_2.rst`).

**RTL freeze.** Release 1.1's RTL is frozen at commit `d57be04`; release 1.2
changes it in commits `40263e9`, `141cc61` and `87f4ef3`. A1's RTL is the RTL
with the patch `eco/a1_rtl.patch`, which make applies to a copy of the tree
in `build/a1/tree`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), and
are those of release 1.2.1, whose layouts are release 1.2's (`release_4`);
release 1.1's are in `runs/release_3.rst` and release 1.0.1's top figures in
`runs/release_2.rst`. Every figure that rests
on the SRAMs' typical-only model is an estimate. A1 figures are given where
they differ from A0's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 5% OCV | WNS >= 0 | +66.6 ps; A1 +66.7 ps | +13.1 ps; A1 +13.0 ps | `release_4` |
| Hold at FF | >= 0 | +8.1 ps (A1 the same) | +3.7 ps (A1 the same) | `release_4` |
| Flat timing across the hierarchy, every corner and mode | >= 0 | | setup +19.7 ps, FF hold +1.5 ps; A1 +19.7 ps, +1.7 ps | `release_4` |
| Lookup interval, 32 / 128-byte handles | 4 / 10 cycles | | 4.00 / 10.00 (A1 the same) | top bench `workload`, `release_4` |
| Hot-handle recovery after its fill, drawn case / worst case | derived bound, A0 93 / A1 118 cycles (interface datasheet, 5.8) | | 81 / 87; A1 100 / 112 | top bench `hot_handle`, `release_5` |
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
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% without the known-fault sweep (one exclusion) | `release_5`, `measure-fhc_top` |
| Mutants, all and control, default / seed 2 / seed 3 draws | 85% / 70% | 100/90, 96.7/95, 100/95%; A1 96.7/85, 96.7/95, 100/95% | 100/95, 93.3/85, 83.3/95% (below the bar); A1 96.7/95, 93.3/85, 83.3/95% (below the bar) | `mutants_4` (the top's without the known-fault sweep) |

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
- The counter snapshot exchange between the core and the ring leaves step
  across a core reset, after which the ring copy of the event counters loads
  without its acknowledge until the next reset, and a read can return a torn
  word in silicon. The top bench's `reset_core` run shows it with a sweep of
  core resets over one exchange (`+copy_reset_sweep`) and fails at both
  revisions. The case stays on and its failures are on `signoff/pending`, so
  both tops are SIGNOFF OPEN and their release bars fail. The fix (the core
  side following the ring's request through its own reset, with no new
  register) can be carried by a further metal-only revision from spares or by
  the RTL of the next base-layer revision; it is not made in this release
  (`runs/counter_exchange_fault.rst`). Coverage and mutants of the top are
  judged on a copy of the design description without the sweep.
- Review finding A6 stays open: every clock gate's test enable is `scan_en`
  or `test_mode`, and `test_mode` stays high through capture, so logic whose
  only load is a gate enable cannot be observed at capture
  (`doc/design_review.rst`).
- Mutant survivors of the three draws at every level are classed in
  `runs/mutants_4.rst`. The tops' seed 3 draws score 25 of 30, below the
  bar of 85%: their mutant 9, the dispatch queue's offered flag, lets a lookup
  be offered in the first cycle of a pause for a fill command, which the
  benches miss. The case that answers it (section 5.2's order with commands
  right after lookups are taken) is not written yet, nor a top case of holds
  at A1 for their mutant 8.
- The testbenches' weaknesses are listed in `runs/benches_2.rst`, section 4:
  among them, whether a seed catches the exchange fault depends on the phase
  of the two clocks at the sweep.
- The equivalence checker gives no answer on the top's A0 netlist against the
  A1 RTL within its budget (`make a1-equiv-a0-fhc_top` fails). The difference
  is shown by the top bench's A1 case on the gate netlists instead.
- Each hand-off set has one SPEF for all three corners, because the kit's
  extraction rules hold a single model.

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. `build/` is a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model tests, the bad cases of the project's checks and of both benches, the slice through global placement, equivalence of that netlist, early constraint checks of both levels, both benches with coverage and mutants (the top's on its measurement copy) |
| `make slice-bad-cases`, `make top-bad-cases` | each bench check on a copy of the RTL with its fault, which must fail with the check's message |
| `make measure-fhc_top`, `make measure-fhc_top-a1` | coverage and mutants of the top on a copy of its design description without the known-fault sweep |
| `make mutants-LEVEL SEED=N` | a mutant draw of a level (`fhc_slice`, `fhc_slice-a1`, `fhc_top`, `fhc_top-a1`) with `--seed N`, or the default draw without `SEED` |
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
