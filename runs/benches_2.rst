.. ===========================================================================
   benches_2.rst
   Testbenches of release 1.2.1
   ===========================================================================

=============================
Testbenches of release 1.2.1
=============================

1 Changes
=========

Release 1.2.1 changes the slice and top testbenches, their bad cases and the
A1 bench patches, and nothing of the RTL, constraints or flow. Each case is
written from the interface datasheet and checks the stated behaviour wherever
it applies. Each new check fails on a copy of the RTL with a fault of that
behaviour, in ``make slice-bad-cases`` and ``make top-bad-cases``, which the
landing checks run. The cases are listed in the following table.

=============== ================ ===================================================== ==================================
Bench           Run              Case (interface datasheet section)                    Bad cases
=============== ================ ===================================================== ==================================
Slice           ``replace``      victim order in all 256 sets, 24 rounds that leave    ``victim_order_set``
                                 each way least recently used in turn; from round      ``victim_order_other_set``
                                 12 every set is looked up before any fill and gets    ``victim_order_idle_row``
                                 an update that hits nothing first (5.7)
Slice           ``ecc_tag``      single-bit errors in bits 0 to 61 of each way's tag   ``ecc_tag_bit_position``
                                 word; double-bit errors of all 63 syndromes in each   ``ecc_tag_double_scrubbed``
                                 way; three-bit errors that name no bit (5.6)          ``ecc_tag_triple_as_single``
Slice           ``ecc_data``     single-bit errors in bits 0 to 127 of each way's      ``ecc_data_bit_position``
                                 data word; double-bit errors of all 127 syndromes     ``ecc_data_double_as_single``
                                 in each way (5.6)
Slice, A1       ``a1_tracker``   two holds released in both orders, with               ``a1_hold_release``
                                 ``lookup_ready`` and the misses taken checked after
                                 each release (5.3, 5.4)
Slice, A1       every run        each lookup accepted finds at least three free        ``a1_allocation``
                                 entries, so none takes entry 14 or 15
Top             ``commands``     victim order after reset and flush in set 0xd9 and    ``victim_order``
                                 in a set drawn per seed in each slice, then in all    ``victim_order_drawn``
                                 256 sets of all four slices after a flush, 24 steps   ``victim_every_set_row_65``
                                 of 1,024 interleaved lookups (5.7)                    ``victim_every_set_slice2_row_65``
                                                                                       ``victim_every_set_bit0``
Top             ``hot_handle``   the bound's worst case: every interleaved handle in   ``hot_handle_worst``
                                 the hot handle's slice (5.8)
Top             ``ecc``          ring reads of the counters in every ``ring_clk``      ``copy_early_load``
                                 cycle against the age window of 7.1; single errors    ``copy_every_third``
                                 in every tag and data bit of every way and slice,     ``copy_torn``
                                 each corrected and counted once, and clean lookups    ``ecc_every_bit_tag_way0``
                                 counting no event (5.6); tag errors in each way of    ``ecc_every_bit_syndrome_way3``
                                 a full set; counters driven past 65,535               ``ecc_every_bit_data_bit100``
                                                                                       ``copy_moves_idle``
                                                                                       ``counter_double_step``
                                                                                       ``rvalid_every_other``
                                                                                       ``tag_scrub_way``
                                                                                       ``counter_wrap``
Top             ``permission``   fills into all 256 permission sets in replacing       ``perm_victim_one_set``
                                 order, every key looked up after each round (6.1)
Top             ``reset_ring``   a ring reset while a key change waits for its         ``ring_reset_drain_key``
                                 drain: the core keeps its key, and a parked lookup    ``perm_cleared_in_drain``
                                 in every slice is answered OK (7.3, 8)
Top             ``reset_core``   core resets swept over a counter snapshot exchange    ``counter_reset_while_requested``
                                 (7.1, 8); fails on the design                         ``counter_reset_one``
                                                                                       ``copy_loaded_once``
=============== ================ ===================================================== ==================================

Each bad case is a patch in ``tb/slice/bad_cases`` or ``tb/top/bad_cases``,
whose make file names the run and the message that it must fail with.

The ``reset_core`` sweep fails on the unchanged design. The fault and its fix
are in ``counter_exchange_fault.rst``, and its failures are on the pending list.

Slice mutant 107 of release 1.2 (tree bit 2 of set 0x2c) now fails the
``replace`` run at both revisions. A copy of it also failed 40 seeds of that
run in the simulator. The A1 bench's hold release case fails on a copy of the
A1 RTL whose entry 14 reads entry 15's whole state. The drawn A1 mutant 19
changes only the WAIT term of entry 14, which no lookup reaches at A1, so it
survives (``mutants_4.rst``).

2 Same stimulus in both builds
==============================

Expressions that made two random draws took them in an order that the
language leaves open, and the simulator and the sign-off command's Verilator
build took them differently, so the top bench's hash key differed for a seed.
Every draw is now a statement of its own. The top bench's clocked port engine
and its reset pulses draw from generators of their own, and requests are
queued at the falling edge of ``clk``, because the two simulators order
processes that wake at one edge differently. All 12 top runs then print the
same lines and cycle counts in both builds, at A0 and A1, and the slice
bench's traces of six runs match cycle for cycle. The hot-handle figures of
``hot_handle`` seed 11 are listed in the following table.

============ ======== ======== ======== =====
Case         Revision Release  Release  Bound
                      1.2      1.2.1
============ ======== ======== ======== =====
Drawn        A0       55       81       93
Drawn        A1       95       100      118
Worst        A0                87       93
Worst        A1                112      118
============ ======== ======== ======== =====

The release 1.2 figures were those of the sign-off build alone; the
simulator gave 81 and 96 for the same seed. The interface datasheet's section
5.8 gives the terms of each figure.

3 Coverage and run times
========================

The top's coverage left these unreached at release 1.2, and each now has a
case or an exclusion:

- ``fhc_slice.sv`` lines 689 and 691, tag errors in ways 1 and 2: the ``ecc``
  run.
- ``fhc_event_counters.sv`` line 87, saturation: the ``ecc`` run drives the
  counters past 65,535 with 1 to 7-byte lookups that read a stuck tag bit,
  beside invalidates through the fill port that read the same tag.
- ``fhc_key_control.sv`` line 137: the ``reset_ring`` run.
- ``fhc_permission_cache.sv`` lines 465 and 483: the ``permission`` run.
- ``fhc_fill_router.sv`` line 194, the default of the flush state: an
  exclusion, because the state register is loaded only with its three named
  states. The exclusion's text also matches the command decoder's default in
  the same module, which the benches reach, so that point is left out too.

The slice keeps 100% of lines and branches. All runs of each bench together
take the following times in the sign-off build.

============ ========== ============
Bench        Release    Release
             1.2        1.2.1
============ ========== ============
Slice, A0    0.45 s     1.35 s (run ``release_5``)
Slice, A1               1.63 s (run ``release_5``)
Top, A0      4.65 s     12.7 s (sweep on, run ``release_5``)
Top, A1                 14.7 s (sweep on, run ``release_5``)
============ ========== ============

In the measurements of the cases alone, the ``ecc`` run took about 5 s, of
which saturation is about 4 s, the ``commands`` run about 3.5 s, of which the
victim order in every set is about 2 s, and the sweep of ``reset_core`` about
1.5 s.

4 Weaknesses
============

- Whether a seed catches the exchange fault depends on the phase of the two
  clocks at the sweep: in the simulator seeds 1 and 7 fail and seeds 2 and 3
  pass with 0.5 ns steps.
- ``victim_order_drawn`` fails only because seed 2 draws set 0x9b of slice 2.
  A change of the draws before that point makes the bad case fail to fail,
  which ``make top-bad-cases`` shows.
- Two checks of the worst hot-handle case, too few cached handles in the
  slice and a lookup with no response, stop the case when it cannot measure,
  and have no bad case.
- The counter copy checks assume that an event is counted no more than 19
  core cycles before its response (17 cycles of section 5.8 and two of
  contention).
