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
layout of the RTL. A1 is its metal-only respin from spare gates, with the two
changes of the requirements (gid 0 squashed under root squash, and
`lookup_ready` falling at two free tracker entries).

**Release 1.3** is built from commit `c5b010a`. The later commit `e1b19d8`
adds fine reset sweeps over the key handshakes to the top bench, behind a
plusarg that no listed run sets, and an error on the bench's watchdog; it
changes no listed run's stimulus or figures. The other later commits change
documents and records only. Release 1.3 mends the counter snapshot exchange
across a core reset (`runs/counter_exchange_fix.rst`):

- The core side of the exchange is reset by the ring reset, brought to `clk`
  by a reset synchroniser of its own, and keeps its state through a core
  reset, which only holds off captures (specification, section 4). The top
  was laid out again from this RTL by the unchanged flow, and A1 was made
  again from the new A0 by the unchanged A1 scripts. The slice did not
  change.
- The top bench's `reset_core` run sweeps core resets over both request
  levels of the exchange and fails on the RTL before the fix at every seed
  1 to 60 at both revisions. It is on in the description that sign-off
  runs, and no pending row is left for it. Fine reset sweeps over the key
  handshakes found no fault and run in the landing checks
  (`make key-sweep-fhc_top`).
- The interface datasheet closes ten gaps and corrects a sentence on a fill
  racing a lookup (sections 4 to 8).

`make signoff` ran once from a clean checkout of `c5b010a` in 119 minutes
(`runs/release_6.rst`). Every step passed, and every level is signed off:
`SIGNOFF PASS fhc_slice` (28 checks), `SIGNOFF PASS fhc_top` (29),
`SIGNOFF PASS fhc_slice-a1` (29) and `SIGNOFF PASS fhc_top-a1` (30). The A1
layouts' base layers equal A0's at both levels. `signoff run --release`
passed at all four levels of that build (29, 30, 30 and 31 checks, every
recorded figure within its tolerance), so release 1.3 is signed off at
every level.

The A1 scripts and patches are unchanged and all in use, so no ECO script or
patch is left out of the build.

The previous release, 1.2.1, is commit `42f1cb2` (`runs/release_5.rst`), signed
off at the slices and not at the tops. Release 1.2 is commit `e932be7`
(`runs/release_4.rst`), signed off at all four levels with the testbenches
of that commit. Release 1.1 is commit `9a051a9`
(`runs/release_3.rst`), and release 1.0.1 is commit `edf964b`
(`runs/release_2.rst`).

**RTL freeze.** Release 1.1's RTL is frozen at commit `d57be04`; release 1.2
changes it in commits `40263e9`, `141cc61` and `87f4ef3`, and release 1.3 in
commit `920a00f`. A1's RTL is the RTL
with the patch `eco/a1_rtl.patch`, which make applies to a copy of the tree
in `build/a1/tree`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Those of release 1.3 (`release_6`) come from its clean-checkout run; the
slice's layout did not change in that release, and figures that only
release 1.2's runs measured name `release_4`. Release 1.1's figures are in
`runs/release_3.rst` and release 1.0.1's top figures in
`runs/release_2.rst`. Every figure that rests on the SRAMs' typical-only
model is an estimate. A1 figures are given where they differ from A0's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 5% OCV | WNS >= 0 | +66.6 ps; A1 +66.7 ps | +9.6 ps; A1 +6.6 ps | `release_6` |
| Hold at FF | >= 0 | +8.1 ps (A1 the same) | +4.1 ps (A1 the same) | `release_6` |
| Flat timing across the hierarchy, every corner and mode | >= 0 | | setup +11.2 ps, FF hold +4.2 ps (A1 the same) | `release_6` |
| Lookup interval, 32 / 128-byte handles | 4 / 10 cycles | | 4.00 / 10.00 (A1 the same) | top bench `workload`, `release_6` |
| Hot-handle recovery after its fill, drawn case / worst case | derived bound, A0 93 / A1 118 cycles (interface datasheet, 5.8) | | 81 / 87; A1 100 / 112 | top bench `hot_handle`, `release_6` |
| Slice hit latency | 7 cycles | 6 | | slice bench `latency`, `release_6` |
| Die area | 18,700 / 104,800 um2 | 18,224 um2 | 102,072 um2 | `release_6` |
| Die, aspect | 1.6:1 / 2:1 | 107.1 x 170.1 um, 1.59:1 | 473.7 x 215.5 um, 2.20:1 | `release_6` |
| Utilization (own script), placed / final | 54% / 52% | 51.2% / 54.7% | 48.0% / 51.4% | `area_recovery_3`, `release_6` |
| Channels between slices | 12 um | | 4 um | `release_6` |
| Cells after synthesis | 52,000 / 36,000 | 19,656 | 42,551 (pending) | `release_6` |
| Placed cells (fill, tap and decap apart) | about 122,000 for the block | 24,735 (taps 2,492) | 57,909 (taps 2,969); block 156,849 | `size-fhc_slice`, `size-fhc_top` |
| Hold buffers: scan shift / SRAM / functional | | 883 / 237 / 374 | 1,954 / 12 / 1,560 | `size-fhc_slice`, `size-fhc_top` |
| Scan chain length | 256 flops | 238 with top stages | 255 | `release_6` |
| SLVT share | 28% | 2.0% | 10.0% | `release_4`, `release_6` |
| Spare cells | about 2%, 20 um | 1.87%, 15.1 um; ties 6.0 um | 2.15%, 17.3 um; ties 5.2 um | `release_4`, `release_6` |
| A1 change from spares | under 30 gates each | 4 gates, 13 nets rerouted | 14 gates | `release_4`, `release_6` |
| Static IR drop | 1.5% a level | 0.33% | 0.77% | `release_6` |
| Insertion delay | 350 / 595 ps | 261.1 ps | 419.6 ps block-wide (A1 the same) | `release_6` (flops and SRAMs, SS) |
| Skew | 80 / 100 ps | 27.1 ps | 59.9 ps block-wide (A1 the same) | `release_6` |
| Router and DRC faults | 0 | 0 and 0 (one draw of 40 of 198 windows; release 1.2: 3 draws, 74 windows) | 0 and 0 (one draw of 212 of 1,056 windows at each revision) | `release_6`, `release_4` |
| Equivalence, final netlist against RTL | proof | A0 and A1 equivalent; A0 differs from A1 | A0 and A1 equivalent (slices boxed); A0 differs in the A1 case (gate level) | `release_6` |
| Base layers of A1 against A0, below M1 | no difference | none | none | `release_6` |
| Reset: no control output unknown | none | none | none | `release_6` |
| Scan shift through every chain | all | 28 of 28 | 182 of 182 | `release_6` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (one exclusion) | `release_6` |
| Mutants, all and control, default draw | 85% / 70% | 100/90%; A1 96.7/85% | 100/95%; A1 96.7/95% | `release_6` |
| Mutants, all and control, seed 2 / seed 3 draws | 85% / 70% | 96.7/95, 100/95%; A1 96.7/95, 100/95% | 93.3/85, 83.3/95% (below the bar); A1 93.3/85, 83.3/95% (below the bar) | `mutants_4` (release 1.2.1's benches and RTL) |

## Open items

- The top synthesizes to 42,551 cells (47,331 in release 1.1) against its
  ceiling of 36,000, after three recovery changes; the four hash lanes are
  about 20,000 of them. Listed in `signoff/pending`.
- The block places 156,849 cells (168,297 in release 1.1) against its
  estimate of about 122,000 (`size-fhc_top`). In release 1.2's top layout the
  request and fill ports' 473 and 687 hold buffers followed from their
  minimum input delay of 0: an early clock branch for the port registers is
  bounded by the window of 5% of the period that sign-off keeps port
  registers in, and placement regions that would keep each hash lane
  together close their boxes to every other unit; neither was taken
  (`runs/area_recovery_2.rst`).
- Hold margins are thin: the top's sign-off hold at FF is +4.1 ps and flat
  timing across the hierarchy holds at FF with 4.2 ps at both revisions. The top is
  synthesized against the slice's views and its clock tree follows the
  slice's insertion delay, so any slice change moves the whole top and has
  to be judged by flat timing (`runs/area_recovery_3.rst`, section 6).
- The layout tool's hold repair after routing is set, in `tools/`, to mend
  only the ends that miss its margin; another layout tool would pad as its
  own default does.
- The top's merge nodes and response queue keep depths 2 and 8, above
  what latency alone needs, since less would miss the hot-handle bound or
  the stated permission-cache rate (specification, section 5.5).
- Review finding A6 stays open: every clock gate's test enable is `scan_en`
  or `test_mode`, and `test_mode` stays high through capture, so logic whose
  only load is a gate enable cannot be observed at capture
  (`doc/design_review.rst`).
- This release's whole runs made each level's default mutant draw only. The
  draws with seeds 2 and 3 are those of release 1.2.1's benches and RTL
  (`runs/mutants_4.rst`), where the tops' seed 3 draws scored 25 of 30, below
  the bar of 85%: their mutant 9, the dispatch queue's offered flag, lets a
  lookup be offered in the first cycle of a pause for a fill command, which
  the benches miss. The case that answers it (interface datasheet, section
  5.2's order with commands right after lookups are taken) is not written
  yet, nor a top case of holds at A1 for their mutant 8.
- The testbenches' weaknesses are listed in `runs/benches_2.rst`, section 4,
  and `runs/counter_exchange_fix.rst`, section 4. The simulator and the
  sign-off command's bench build end `reset_core` about 300 cycles apart,
  since the sweep's reset times are real numbers that the two round
  differently. The key handshake sweeps run in the simulator only: they are
  not in the description's list of runs and have not been built by the
  sign-off command.
- The equivalence checker gives no answer on the top's A0 netlist against the
  A1 RTL within its budget (`make a1-equiv-a0-fhc_top` fails). The difference
  is shown by the top bench's A1 case on the gate netlists instead.
- Each hand-off set has one SPEF for all three corners, because the kit's
  extraction rules hold a single model.
- The DRC check judged one draw of windows at each level in release 1.3's
  runs (212 of the top's 1,056 windows at each revision). Further draws of
  the new top layout with other seeds were not run.
- The interface datasheet does not say that a ring reset also clears the
  ring copies of the counters, which then read 0 until the next snapshot
  lands (section 8).

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. `build/` is a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model tests, the bad cases of the project's checks and of both benches, the key handshake sweeps, the slice through global placement, equivalence of that netlist, early constraint checks of both levels, both benches with coverage and mutants |
| `make slice-bad-cases`, `make top-bad-cases` | each bench check on a copy of the RTL with its fault, which must fail with the check's message |
| `make key-sweep-fhc_top` | the top bench's fine reset sweeps over the key handshakes, in the simulator at A0 and A1 |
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
