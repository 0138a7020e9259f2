.. ===========================================================================
   release_3.rst
   Release 1.1: make signoff and release bars on the top's 52% outline
   ===========================================================================

===========================
Release 1.1 sign-off run
===========================

1 Run
=====

``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran once from
a clean clone of commit ``9a051a9`` (release 1.1), with ``build/`` a link to
an empty folder and eight threads for the layout. The commit holds the top on
its 52% outline (``fhc_top_outline_3.rst``): no crosstalk cures of the layout
tool over the slices, the fill ports over the middle of the slice row and a
core of 798 rows. The slice, its views and the RTL are those of release
1.0.1. The run took 98 minutes (06:02 to 07:41 UTC). The A0 DEFs and GDS
files of both levels and the A1 DEFs and GDS files of both levels came out
byte for byte equal to those of the working folder that made the records of
``fhc_top_outline_3.rst`` and ``signoff_fhc_top_5.rst``.

2 Verdicts
==========

The steps and their results are listed in the following table.

=============================== ======== ==========================================================
Step                            Minutes  Result
=============================== ======== ==========================================================
A0 slice and top to GDS         6.5      built
A1 tree, A1 slice and top       3        built; slice 4 spare gates, top 14
Whole run ``fhc_slice``         8.5      SIGNOFF PASS, 28 passed; setup +32.6 ps, hold +9.9 ps
Whole run ``fhc_top``           32.5     SIGNOFF PASS, 29 passed; setup +37.3 ps, hold +7.0 ps;
                                         hot-handle recovery 55 cycles (goal 93)
Whole run ``fhc_slice-a1``      8        SIGNOFF PASS, 29 passed (frozen included)
Whole run ``fhc_top-a1``        31.5     SIGNOFF PASS, 30 passed (frozen included); setup
                                         +37.4 ps, hold +6.2 ps; recovery 95 cycles (goal 118)
Own checks, A0                  1.5      pass; flat timing setup +32.6 ps, FF hold +3.4 ps;
                                         insertion 432.3 ps, skew 59.2 ps over 44,805 sinks
Equivalence, A0 final netlists  0.5      both equivalent (the top's slices as black boxes)
Own checks, A1                  1.5      pass; flat timing setup +32.6 ps, FF hold +2.4 ps;
                                         insertion 432.7 ps, skew 59.7 ps
A1 checks                       1.5      pass: both A1 netlists equivalent, slice A0 proven
                                         different, top A0 different at gate level
Base layers, A1 against A0      3        no difference at either level (440,766 placed
                                         instances at the top, 151,302 in the slice)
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
every bench case passed (16 of 16 items at each top). The recorded figures
of the two A0 levels and of the A1 slice equal those already in
``runs/signoff.csv``. The A1 top's are new, since its run on this outline had
been stopped before (``signoff_fhc_top_5.rst``): setup +37.4 ps, hold
+6.2 ps, die 103,096 um2, cell area 11,552 um2, wire 963,093 um, power
303.2 mW. Static IR drop is 0.77% at both tops (5.4 mV on VSS under slice 2)
and 0.25% at the slices.

Each top's DRC ran on 212 of its die's 1,056 windows of 10 um, and each
slice's on 40 of 198; no marker was judged in either.

3 Worst paths
=============

The three worst setup paths at SS and hold paths at FF of each mode, from
``build/signoff/NAME.worst_paths.rst``. The A0 top's:

=====  ========  ===================================================  =============================================================  ==========
Mode   Check     Start                                                End                                                            Slack (ps)
=====  ========  ===================================================  =============================================================  ==========
func   setup SS  ``fill_valid``                                       ``u_fill_router.data_q[31]$_DFFE_PP_``                         +37.3
func   setup SS  ``u_lane3.state_r1[0]$_DFF_P_``                      ``u_lane3.state_r1[63]$_DFF_P_``                               +37.6
func   setup SS  ``fill_valid``                                       ``u_fill_router.data_q[1]$_DFFE_PP_``                          +37.7
func   hold FF   ``u_event_counters.counter_values[64]$_DFFE_PP_``    ``u_key_control.u_acknowledge_synchronizer.stage1_q$_DFF_P_``  +7.0
func   hold FF   ``fill_key[42]``                                     ``u_fill_router.key_q[42]$_DFFE_PP_``                          +7.1
func   hold FF   ``u_event_counters.counter_values[70]$_DFFE_PP_``    ``u_event_counters.counter_values[71]$_DFFE_PP_``              +7.6
shift  setup SS  ``u_ring_registers.committed_key_q[71]$_DFFE_PP_``   ``u_key_control.key[71]$_DFFE_PP_``                            +571.5
shift  setup SS  ``u_ring_registers.committed_key_q[99]$_DFFE_PP_``   ``u_key_control.key[99]$_DFFE_PP_``                            +610.9
shift  setup SS  ``u_ring_registers.committed_key_q[103]$_DFFE_PP_``  ``u_key_control.key[103]$_DFFE_PP_``                           +615.4
shift  hold FF   ``u_event_counters.counter_values[64]$_DFFE_PP_``    ``u_key_control.u_acknowledge_synchronizer.stage1_q$_DFF_P_``  +7.0
shift  hold FF   ``fill_key[42]``                                     ``u_fill_router.key_q[42]$_DFFE_PP_``                          +7.1
shift  hold FF   ``u_event_counters.counter_values[70]$_DFFE_PP_``    ``u_event_counters.counter_values[71]$_DFFE_PP_``              +7.6
=====  ========  ===================================================  =============================================================  ==========

The A1 top's differ in these rows alone (shift mode the same for hold):

=====  ========  ===================================================  =============================================================  ==========
Mode   Check     Start                                                End                                                            Slack (ps)
=====  ========  ===================================================  =============================================================  ==========
func   setup SS  ``fill_valid``                                       ``u_fill_router.data_q[31]$_DFFE_PP_``                         +37.4
func   setup SS  ``fill_valid``                                       ``u_fill_router.data_q[1]$_DFFE_PP_``                          +37.9
func   hold FF   ``fill_key[42]``                                     ``u_fill_router.key_q[42]$_DFFE_PP_``                          +6.2
func   hold FF   ``u_event_counters.counter_values[64]$_DFFE_PP_``    ``u_key_control.u_acknowledge_synchronizer.stage1_q$_DFF_P_``  +7.0
=====  ========  ===================================================  =============================================================  ==========

The slice's table, and the A1 slice's, are those of release 1.0.1
(``release_2.rst``, section 3), line for line.

On this outline the top's worst setup paths start at the north port's
``fill_valid`` into the fill router, whose input delay is its share of the
period; the west port's ``rsp_ready`` paths of release 1.0.1 no longer lead.
The worst hold path at A0 is a scan chain hop, read in the functional mode
too: the output of an event counter flop into the scan input of the key
acknowledge synchronizer's first stage, both on ``clk`` and on two leaves of
one branch. At A1 the worst is a fill key register behind its north port.

4 Release bars
==============

``signoff run --release`` was then run on each of the four levels of the
release build, each with its own ``--out``. No row of ``signoff/pending``
names a sign-off check of these levels. The verdicts are listed in the
following table.

================ ===================================================================== ========
Level            Verdict                                                               Minutes
================ ===================================================================== ========
``fhc_slice``    SIGNOFF PASS fhc_slice: 29 passed; record compared (15 figures)        21.5
``fhc_slice-a1`` SIGNOFF PASS fhc_slice-a1: 30 passed; record compared (15 figures)     22
``fhc_top``      SIGNOFF PASS fhc_top: 30 passed; record compared (18 figures)          25
``fhc_top-a1``   SIGNOFF PASS fhc_top-a1: 31 passed; record compared (18 figures)       30.5
================ ===================================================================== ========

The two slices and the A0 top were started side by side, with three, three
and eight cores. Four minutes in, the machine's out-of-memory killer ended
the A0 top's run, whose sign-off process held 8.4 GB beside the slices' two
of about 8 GB each and their children; its log stopped after the grid check,
with no verdict. The slices ran on to their verdicts. The A1 top then ran
alone with nine cores, and the A0 top again alone with twelve. On this
machine of 47 GB a top's release bar runs alone.

5 DRC draws
===========

The ASAP7 deck runs on a draw of about a fifth of each die's 10 um windows
(212 of the top's 1,056 on this outline). Two more draws were run on each top
of the release build with ``--only drc --seed 2`` and ``--seed 3``, one at a
time with twelve cores and each with its own ``--out``.
``scripts/drc_windows.py`` counts the distinct windows of the whole run's
draw and the two more. The slices' layouts are byte for byte release
1.0.1's, whose three draws each (79 of 198 windows, no marker) are in
``release_2.rst``, section 5, and were not run again.

================ ====== ====== ============ ======================== ======== ========
Level            Die    A draw Draws run    Distinct windows checked Markers  Minutes
================ ====== ====== ============ ======================== ======== ========
``fhc_top``      1,056  212    3 of 3       319                      0        14, 16
``fhc_top-a1``   1,056  212    3 of 3       319                      0        17, 15
================ ====== ====== ============ ======================== ======== ========

The second draw adds 69 windows that the first did not check, and the third
38. Each extra draw ended ``drc 3 of 3 items passed``; the markers that the
command reports in rules that stock blocks break too are not judged by it.
No marker was found, so no layout changed.

6 Not checked
=============

The SRAMs have typical timing and no layout, so paths through them, their
power and the IR drop are estimates, and DRC and LVS take them as their LEF
pins. Each hand-off set has one SPEF for all corners, since the kit's
extraction rules hold one model. The equivalence checker gives no answer on
the top's A0 netlist against the A1 RTL (``make a1-equiv-a0-fhc_top``, not
part of ``make signoff``). Flat timing holds at FF with 3.4 ps at A0 and
2.4 ps at A1. Its worst hold path at both is the north port's
``fill_key[42]`` into ``u_fill_router.key_q[42]``, which reads +7.1 and
+6.2 ps in the tops' own runs; the flat check reads the layout flow's
parasitics, the sign-off command its own extraction.
