.. ===========================================================================
   release_4.rst
   Release 1.2: make signoff, release bars and DRC draws
   ===========================================================================

===========================
Release 1.2 sign-off run
===========================

1 Run
=====

``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran once from
a clean clone of commit ``e932be7``, with ``build/`` a link to an empty folder
and eight threads for the layout. The commit holds the area recovery of
release 1.2 (``area_recovery_1.rst`` to ``area_recovery_3.rst``): the smaller
RTL, the top's outline of 790 rows, hold repaired after routing at the ends
short of its margin, and tie cells for the slice's parted spare clusters.
Later commits change documents and records only. The run took 108 minutes
(00:09:50 to 01:57:58 UTC). The A0 DEFs and GDS files of both levels and the
A1 DEFs and GDS files of both levels came out byte for byte equal to those of
the working folder that made the figures of ``area_recovery_3.rst``,
section 5.

2 Verdicts
==========

The steps and their results are listed in the following table.

=============================== ======== ==========================================================
Step                            Minutes  Result
=============================== ======== ==========================================================
A0 slice and top to GDS         7        built
A1 tree, A1 slice and top       3.5      built; slice 4 spare gates, top 14
Whole run ``fhc_slice``         8        SIGNOFF PASS, 28 passed; setup +66.6 ps, hold +8.1 ps
Whole run ``fhc_top``           32       SIGNOFF PASS, 29 passed; setup +13.1 ps, hold +3.7 ps;
                                         hot-handle recovery 55 cycles (goal 93)
Whole run ``fhc_slice-a1``      10       SIGNOFF PASS, 29 passed (frozen included)
Whole run ``fhc_top-a1``        36.5     SIGNOFF PASS, 30 passed (frozen included); setup
                                         +13.0 ps, hold +3.7 ps; recovery 95 cycles (goal 118)
Own checks, A0                  1.5      pass; flat timing setup +19.7 ps, FF hold +1.5 ps;
                                         insertion 442.5 ps, skew 69.0 ps over 43,897 sinks
Equivalence, A0 final netlists  1        both equivalent (the top's slices as black boxes)
Own checks, A1                  1.5      pass; flat timing setup +19.7 ps, FF hold +1.7 ps;
                                         insertion 442.5 ps, skew 68.9 ps; spare ties pass
                                         with 4 and 14 spares in use by the change
A1 checks                       2        pass: both A1 netlists equivalent, slice A0 proven
                                         different, top A0 different at gate level
Base layers, A1 against A0      4        no difference at either level (419,936 placed
                                         instances at the top, 154,872 in the slice)
Hand-off sets, A0 and A1        1        built
=============================== ======== ==========================================================

The summary of ``make signoff`` lists each level's verdict line as the command
printed it:

.. code-block:: text

   make signoff: fhc_slice: SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: fhc_top: SIGNOFF PASS fhc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: fhc_slice-a1: SIGNOFF PASS fhc_slice-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: fhc_top-a1: SIGNOFF PASS fhc_top-a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff: every step passed and every level is signed off

The lock check passed in each whole run (3 items at A0, 2 at A1), so the
project's ``tb/`` and ``eco/a1_bench.patch`` are the specification's, and
every bench case passed (15 of 15 items at each slice, 16 of 16 at each
top). ``--record`` wrote each level's figures to ``runs/signoff.csv``, which
the release bars below compared. The figures of the A0 top: die
102,072 um2, cell area 10,898 um2, wire 918,989 um, 42,609 synthesized and
58,898 placed cells, power 299.99 mW (slice 63.20 mW). Static IR drop is
0.77% at both tops (5.38 mV on VSS under slice 2) and 0.33% at the slices.
Mutants: slice 30 of 30 and 17 of 20 control, A1 slice 96.7% and 16 of 20;
top 29 of 30 and 19 of 20, A1 top 93.3% and 19 of 20. The top's surviving
control mutant is the PLRU row cleared at other sets
(``mutants_top_2.rst``); its other survivor inverts the ring registers'
snapshot ready into the count copy and was not analysed.

3 Worst paths
=============

The three worst setup paths at SS and hold paths at FF of each mode, from
``build/signoff/NAME.worst_paths.rst``. The A0 top's:

=====  ========  ===========================================================  ================================================  ==========
Mode   Check     Start                                                        End                                               Slack (ps)
=====  ========  ===========================================================  ================================================  ==========
func   setup SS  ``fill_valid``                                               ``u_fill_router.data_q[46]$_DFFE_PP_``            +13.1
func   setup SS  ``fill_command[2]``                                          ``u_fill_router.fill_ready_q$_DFF_P_``            +15.5
func   setup SS  ``fill_valid``                                               ``u_fill_router.data_q[41]$_DFFE_PP_``            +17.1
func   hold FF   ``u_result_merge.u_node_low.g_entry[1].entry_q[6]$_DFF_P_``  ``u_request_ingest.head_data[109]$_DFF_P_``       +3.7
func   hold FF   ``u_key_control.key[81]$_DFFE_PP_``                          ``u_lane1.word_operand[17]$_DFF_P_``              +7.1
func   hold FF   ``u_lane1.g_slot[0].stored_context[81]$_DFF_P_``             ``u_lane1.next_context[81]$_DFF_P_``              +7.4
shift  setup SS  ``u_event_counters.counter_values[91]$_DFF_P_``              ``u_ring_registers.count_copy_q[91]$_DFFE_PP_``   +554.0
shift  setup SS  ``u_event_counters.counter_values[101]$_DFF_P_``             ``u_ring_registers.count_copy_q[101]$_DFFE_PP_``  +577.2
shift  setup SS  ``u_event_counters.counter_values[22]$_DFF_P_``              ``u_ring_registers.count_copy_q[22]$_DFFE_PP_``   +578.3
shift  hold FF   ``u_result_merge.u_node_low.g_entry[1].entry_q[6]$_DFF_P_``  ``u_request_ingest.head_data[109]$_DFF_P_``       +3.7
shift  hold FF   ``u_key_control.key[81]$_DFFE_PP_``                          ``u_lane1.word_operand[17]$_DFF_P_``              +7.1
shift  hold FF   ``u_lane1.g_slot[0].stored_context[81]$_DFF_P_``             ``u_lane1.next_context[81]$_DFF_P_``              +7.4
=====  ========  ===========================================================  ================================================  ==========

The A1 top's differ in the setup rows alone, by 0.1 ps (+13.0, +15.4 and
+17.0 ps on the same paths). The slice's:

=====  ========  =====================================================  =====================================================  ==========
Mode   Check     Start                                                  End                                                    Slack (ps)
=====  ========  =====================================================  =====================================================  ==========
func   setup SS  ``miss_ready``                                         ``u_tracker.notice_q[15]$_SDFFE_PP0P_``                +66.6
func   setup SS  ``r2_tag_syndrome_q[3][2]$_DFF_P_``                    ``u_tracker.free_count_q[3]$_SDFF_PP0_``               +66.7
func   setup SS  ``r1_q[12]$_DFF_P_``                                   ``data_write_check[7]$_DFF_P_``                        +68.2
func   hold FF   ``u_plru.pending_way_q[1]$_DFF_P_``                    ``u_plru.rows[139][1]$_DFFE_PP_``                      +8.1
func   hold FF   ``u_tracker.g_entry[13].entry_context_q[25]$_DFF_P_``  ``u_tracker.g_entry[14].entry_context_q[25]$_DFF_P_``  +11.2
func   hold FF   ``u_tracker.g_entry[10].entry_context_q[67]$_DFF_P_``  ``u_tracker.g_entry[9].entry_context_q[67]$_DFF_P_``   +11.5
shift  setup SS  ``miss_ready``                                         ``u_tracker.notice_q[15]$_SDFFE_PP0P_``                +4428.6
shift  setup SS  ``result_ready``                                       ``u_result_queue.head_q[109]$_DFF_P_``                 +4450.0
shift  setup SS  ``result_ready``                                       ``u_result_queue.head_q[79]$_DFF_P_``                  +4450.4
shift  hold FF   ``u_plru.pending_way_q[1]$_DFF_P_``                    ``u_plru.rows[139][1]$_DFFE_PP_``                      +8.1
shift  hold FF   ``u_tracker.g_entry[13].entry_context_q[25]$_DFF_P_``  ``u_tracker.g_entry[14].entry_context_q[25]$_DFF_P_``  +11.2
shift  hold FF   ``u_tracker.g_entry[10].entry_context_q[67]$_DFF_P_``  ``u_tracker.g_entry[9].entry_context_q[67]$_DFF_P_``   +11.5
=====  ========  =====================================================  =====================================================  ==========

The A1 slice's worst setup path is ``miss_ready`` into
``u_tracker.notice_q[15]`` at +67.2 ps, second in its table; the rest of its
table is the slice's.

The top's worst setup paths start at the north port's ``fill_valid``, whose
input delay is its share of the period, as in release 1.1. Its worst hold
path at FF, +3.7 ps, runs from the result merge's low node into the request
ingest's head register; the flow's own timing reads that path above its
repair margin of 13 ps (``area_recovery_3.rst``, section 6).

4 Release bars
==============

``signoff run --release`` was then run on each of the four levels of the
release build, each with its own ``--out``. The only row of
``signoff/pending`` (``fhc_top_cells``) names no sign-off check of these
levels, and each run compared the figures that ``--record`` had written. The
verdicts are listed in the following table.

================ ========================================================= =========== ========
Level            Verdict                                                   Record      Minutes
================ ========================================================= =========== ========
``fhc_slice``    SIGNOFF PASS fhc_slice: 29 passed                         15 of 15    25.5
``fhc_slice-a1`` SIGNOFF PASS fhc_slice-a1: 30 passed                      15 of 15    25
``fhc_top``      SIGNOFF PASS fhc_top: 30 passed                           18 of 18    32
``fhc_top-a1``   SIGNOFF PASS fhc_top-a1: 31 passed                        18 of 18    32
================ ========================================================= =========== ========

The two slices ran side by side with three cores each, beside a DRC draw of
the top and, for their last 11 minutes, the local run of the test command.
At 02:18 the machine held 41.6 GB, and a watchdog of this work ended the
top's DRC draw, as it was set to, before the release bars were touched
(section 5). Each top's release bar then ran alone among the whole runs and
bars, the A0 top with ten cores and the A1 top with eleven, beside a DRC
draw of three or five cores that the watchdog ended above 39 GB.

5 DRC draws
===========

The ASAP7 deck runs on a draw of about a fifth of each die's 10 um windows
(40 of the slice's 198, 212 of the top's 1,056). More draws were run with
``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, on the
working folder whose A0 and A1 DEF and GDS files are byte for byte those of
the release build (section 1). ``scripts/drc_windows.py`` counts the
distinct windows of the whole run's draw and the others.

================ ====== ====== ============ ======================== ========
Level            Die    A draw Draws run    Distinct windows checked Markers
================ ====== ====== ============ ======================== ========
``fhc_slice``    198    40     3 of 3       74                       0
``fhc_slice-a1`` 198    40     3 of 3       74                       0
``fhc_top``      1,056  212    3 of 3       318                      0
``fhc_top-a1``   1,056  212    3 of 3       318                      0
================ ====== ====== ============ ======================== ========

Each extra draw ended ``drc 3 of 3 items passed``; the markers that the
command reports in rules that stock blocks break too are not judged by it.
The slices' second draws add 21 windows and their third 13; the tops'
second draws add 71 and their third 35. The A0 top's third draw was
ended twice by the watchdog when the machine passed its memory threshold (at
02:18 beside the slices' bars and the test command, at 03:10 beside the A1
top's bar) and completed on its third start (03:17:55 to 03:50:32 UTC, five
cores). The A1 top's third draw ran later, alone on the machine with
twelve cores (2026-12-25, 04:20 to 04:35 UTC, 918 s in the deck; 196,813
markers in the 16 rules that stock blocks break too, none judged). The
ended draws are not counted; no judged marker was found in any draw, so no
layout changed.

6 Not checked
=============

The SRAMs have typical timing and no layout, so paths through them, their
power and the IR drop are estimates, and DRC and LVS take them as their LEF
pins. Each hand-off set has one SPEF for all corners, since the kit's
extraction rules hold one model. The equivalence checker gives no answer on
the top's A0 netlist against the A1 RTL (``make a1-equiv-a0-fhc_top``, not
part of ``make signoff``). Flat timing holds at FF with 1.5 ps at A0 and
1.7 ps at A1, and the top's sign-off hold with 3.7 ps: small margins, which
the record names as a weakness. The local CI run of the test command is
recorded in section 7.

7 Test command
==============

``.ci/run``, which calls the README's test command, ran from a clean clone
of commit ``b3c9179`` with an empty ``HOME`` and passed in 19 minutes
(02:08:37 to 02:27:59 UTC). The commits after it change documents and
records only.
