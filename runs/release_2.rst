.. ===========================================================================
   release_2.rst
   Release 1.0.1: make signoff, release bars and DRC draws
   ===========================================================================

==========================
Release 1.0.1 sign-off run
==========================

1 Run
=====

``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran once from
a clean clone of commit ``edf964b`` (release 1.0.1), with ``build/`` a link to
an empty folder and eight threads for the layout. The commit holds the derived
hot-handle goals of both top configurations (``hot_handle_goal.rst``), the
summary of ``make signoff`` by each level's verdict line and the worst-path
table of every whole run. It took 95 minutes (01:28 to 03:03 UTC). The A0
DEFs, the A0 top's GDS and both A1 DEFs came out byte for byte equal to those
of the working folder, and every recorded figure equals release 1.0's, so
``runs/signoff.csv`` did not change.

2 Verdicts
==========

The steps and their results are listed in the following table.

=============================== ======== ==========================================================
Step                            Minutes  Result
=============================== ======== ==========================================================
A0 slice and top to GDS         6.5      built
A1 tree, A1 slice and top       3        built; slice 4 spare gates, top 14
Whole run ``fhc_slice``         8.5      SIGNOFF PASS, 28 passed; setup +32.6 ps, hold +9.9 ps
Whole run ``fhc_top``           29       SIGNOFF PASS, 29 passed; setup +18.5 ps, hold +7.2 ps;
                                         hot-handle recovery 55 cycles (goal 93)
Whole run ``fhc_slice-a1``      7.5      SIGNOFF PASS, 29 passed (frozen included)
Whole run ``fhc_top-a1``        31.5     SIGNOFF PASS, 30 passed (frozen included); setup
                                         +15.9 ps, hold +7.2 ps; recovery 95 cycles (goal 118)
Own checks, A0                  1        pass; flat timing setup +13.4 ps, FF hold +7.2 ps;
                                         insertion 430.2 ps, skew 47.9 ps
Equivalence, A0 final netlists  1        both equivalent (the top's slices as black boxes)
Own checks, A1                  1.5      pass; flat timing setup +13.8 ps, FF hold +7.2 ps
A1 checks                       2        pass: both A1 netlists equivalent, slice A0 proven
                                         different, top A0 different at gate level
Base layers, A1 against A0      3        no difference at either level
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

Before this release the summary read the steps' exit codes alone, and
SIGNOFF OPEN exits 0, so release 1.0 ended "every step passed" with the A1
top open. The new summary was seen to name a level as not signed off on logs
holding SIGNOFF OPEN and no verdict, and to pass only when all four end
SIGNOFF PASS.

3 Worst paths
=============

The three worst setup paths at SS and hold paths at FF of each mode are
listed below, as each whole run's ``build/signoff/NAME.worst_paths.rst``
gives them (``scripts/worst_paths.py`` on the run's timing reports). The A0
top's:

=====  ========  ==================================================  =============================================  ==========
Mode   Check     Start                                               End                                            Slack (ps)
=====  ========  ==================================================  =============================================  ==========
func   setup SS  ``rsp_ready``                                       ``u_response_queue.rsp_q[179]$_DFFE_PP_``      +18.5
func   setup SS  ``rsp_ready``                                       ``u_response_queue.free_slots_q[3]$_DFF_P_``   +20.3
func   setup SS  ``rsp_ready``                                       ``u_response_queue.rsp_q[140]$_DFFE_PP_``      +25.6
func   hold FF   ``u_lane3.g_word[2].stored_word[41]$_DFF_P_``       ``u_lane1.g_word[0].stored_word[47]$_DFF_P_``  +7.2
func   hold FF   ``u_event_counters.counter_values[103]$_DFFE_PP_``  ``u_event_counters.count_q[97]$_DFF_P_``       +7.4
func   hold FF   ``u_event_counters.counter_values[111]$_DFFE_PP_``  ``u_event_counters.count_q[107]$_DFF_P_``      +7.6
shift  setup SS  ``u_ring_registers.committed_key_q[18]$_DFFE_PP_``  ``u_key_control.key[18]$_DFFE_PP_``            +595.2
shift  setup SS  ``u_ring_registers.committed_key_q[87]$_DFFE_PP_``  ``u_key_control.key[87]$_DFFE_PP_``            +608.0
shift  setup SS  ``u_ring_registers.committed_key_q[91]$_DFFE_PP_``  ``u_key_control.key[91]$_DFFE_PP_``            +619.0
shift  hold FF   ``u_lane3.g_word[2].stored_word[41]$_DFF_P_``       ``u_lane1.g_word[0].stored_word[47]$_DFF_P_``  +7.2
shift  hold FF   ``u_event_counters.counter_values[103]$_DFFE_PP_``  ``u_event_counters.count_q[97]$_DFF_P_``       +7.4
shift  hold FF   ``u_event_counters.counter_values[111]$_DFFE_PP_``  ``u_event_counters.count_q[107]$_DFF_P_``      +7.6
=====  ========  ==================================================  =============================================  ==========

The A1 top's differ in the setup slacks alone:

=====  ========  ==================================================  =============================================  ==========
Mode   Check     Start                                               End                                            Slack (ps)
=====  ========  ==================================================  =============================================  ==========
func   setup SS  ``rsp_ready``                                       ``u_response_queue.rsp_q[179]$_DFFE_PP_``      +15.9
func   setup SS  ``rsp_ready``                                       ``u_response_queue.free_slots_q[3]$_DFF_P_``   +17.8
func   setup SS  ``rsp_ready``                                       ``u_response_queue.rsp_q[140]$_DFFE_PP_``      +23.7
=====  ========  ==================================================  =============================================  ==========

The slice's (A1 the same but for +46.9 ps on the second setup path):

=====  ========  ==========================================  =================================================  ==========
Mode   Check     Start                                       End                                                Slack (ps)
=====  ========  ==========================================  =================================================  ==========
func   setup SS  ``u_data_sram0.u_macro``                    ``r4_syndrome_q[7]$_DFF_P_``                       +32.6
func   setup SS  ``r2_tag_syndrome_q[3][0]$_DFF_P_``         ``u_tracker.free_count_q[3]$_SDFF_PP0_``           +47.0
func   setup SS  ``u_tag_sram1.u_macro``                     ``r2_tag_syndrome_q[1][6]$_DFF_P_``                +48.3
func   hold FF   ``u_tracker.release_data_q[92]$_DFFE_PP_``  ``u_result_queue.g_entry[3].entry_q[11]$_DFF_P_``  +9.9
func   hold FF   ``r3_context_q[3]$_DFF_P_``                 ``u_result_queue.head_q[212]$_DFF_P_``             +10.3
func   hold FF   ``r2_q[127]$_DFF_P_``                       ``u_plru.rows[98][0]$_DFFE_PP_``                   +12.2
shift  setup SS  ``result_ready``                            ``u_result_queue.head_q[110]$_DFF_P_``             +4444.1
shift  setup SS  ``result_ready``                            ``u_result_queue.head_q[94]$_DFF_P_``              +4445.0
shift  setup SS  ``result_ready``                            ``u_result_queue.head_q[15]$_DFF_P_``              +4449.2
shift  hold FF   ``u_tracker.release_data_q[92]$_DFFE_PP_``  ``u_result_queue.g_entry[3].entry_q[11]$_DFF_P_``  +9.9
shift  hold FF   ``r3_context_q[3]$_DFF_P_``                 ``u_result_queue.head_q[212]$_DFF_P_``             +10.3
shift  hold FF   ``r2_q[127]$_DFF_P_``                       ``u_plru.rows[98][0]$_DFFE_PP_``                   +12.2
=====  ========  ==========================================  =================================================  ==========

The top's worst setup paths start at the west port's ``rsp_ready``, whose
input delay is its share of the period, and its worst hold path runs between
two hash lanes' word registers.

4 Release bars
==============

``signoff run --release`` was then run on each of the four levels of the
release build, each with its own ``--out``. No row of ``signoff/pending``
names a sign-off check of these levels, so a release bar had nothing open to
count as a miss. The verdicts are listed in the following table.

================ ===================================================================== ========
Level            Verdict                                                               Minutes
================ ===================================================================== ========
``fhc_slice``    SIGNOFF PASS fhc_slice: 29 passed; record compared                    19
``fhc_slice-a1`` SIGNOFF PASS fhc_slice-a1: 30 passed; record compared                 20
``fhc_top``      SIGNOFF PASS fhc_top: 30 passed; record compared                      51
``fhc_top-a1``   SIGNOFF PASS fhc_top-a1: 31 passed; record compared                   33
================ ===================================================================== ========

The two slices ran side by side with three cores each, and the two tops
after them with six each. The first run of ``fhc_top-a1`` was ended by the
machine's out-of-memory killer 9 minutes in, with both top runs and a DRC
draw in memory (its signoff process held 11 GB). Its log stopped after the
equivalence check, with no verdict. It was run again alone with nine cores.

5 DRC draws
===========

The ASAP7 deck runs on a draw of a fifth of each die's 10 um windows (40 of
198 for a slice, 221 of 1,104 for the top). Two more draws were run on each
level of the release build with ``--only drc --seed 2`` and ``--seed 3``,
each with its own ``--out``. ``scripts/drc_windows.py`` names each checked
window by the centre of its clipped cell layers and counts the distinct
windows of the whole run's draw and the two more. The results are listed in
the following table.

================ ====== ====== ============ ======================== ========
Level            Die    A draw Draws run    Distinct windows checked Markers
================ ====== ====== ============ ======================== ========
``fhc_slice``    198    40     3 of 3       79                       0
``fhc_slice-a1`` 198    40     3 of 3       79                       0
``fhc_top``      1,104  221    2 of 3       292                      0
``fhc_top-a1``   1,104  221    2 of 3       292                      0
================ ====== ====== ============ ======================== ========

The draws are weighted, so a second draw of a top adds 71 windows that the
first did not check, and the third draw of a slice 17. The seed 3 draws of
both tops started late, behind the second run of the A1 top's release bar,
and had checked about 90 of their 221 windows when the session's time to
land ran out. They were stopped unfinished, are not counted above, and are
left to the next release run.

The A1 slice's draws take the same windows as the A0 slice's, since the
draw follows the seed and the die. No marker was found in any finished draw,
so no layout script changed and nothing was laid out again.

6 Not checked
=============

The SRAMs have typical timing and no layout, so paths through them, their
power and the IR drop are estimates, and DRC and LVS take them as their LEF
pins. Each hand-off set has one SPEF for all corners, since the kit's
extraction rules hold one model. The equivalence checker gives no answer on
the top's A0 netlist against the A1 RTL (``make a1-equiv-a0-fhc_top``, not
part of ``make signoff``).

