.. ===========================================================================
   release_6.rst
   Release 1.3: make signoff and release bars
   ===========================================================================

===========================
Release 1.3 sign-off run
===========================

1 Run
=====

``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran once from
a clean clone of commit ``c5b010a``, with ``build/`` a link to an empty folder
and eight threads for the layout. The commit holds the counter exchange fix
(``counter_exchange_fix.rst``), the widened core-reset sweep and the sign-off
configuration without the pending rows of ``reset_core``. The run took
119 minutes (21:51:59 to 23:50:56 UTC).

The A0 top was laid out again from the fixed RTL. The slice's RTL and flow did
not change, and its sign-off figures equal release 1.2's (setup +66.6 ps,
hold +8.1 ps, cell area 4,312.4 um2, 63.21 mW). The layouts of the clean
clone came out byte for byte equal to those of the working folder that the
figures of ``counter_exchange_fix.rst`` were read from (both levels, A0 and
A1).

2 Verdicts
==========

The steps and their results are listed in the following table.

=============================== ======== ==========================================================
Step                            Minutes  Result
=============================== ======== ==========================================================
A0 slice and top to GDS         6        built
A1 tree, A1 slice and top       3.5      built; slice 4 spare gates, top 14
Whole run ``fhc_slice``         8        SIGNOFF PASS, 28 passed; setup +66.6 ps, hold +8.1 ps
Whole run ``fhc_top``           45.5     SIGNOFF PASS, 29 passed; setup +9.6 ps, hold +4.1 ps;
                                         hot-handle recovery 81 cycles, worst case 87 (goals 93)
Whole run ``fhc_slice-a1``      9.5      SIGNOFF PASS, 29 passed (frozen included)
Whole run ``fhc_top-a1``        37.5     SIGNOFF PASS, 30 passed (frozen included); setup
                                         +6.6 ps, hold +4.1 ps; recovery 100, worst case 112
                                         (goals 118)
Own checks, A0                  1        pass; flat timing setup +11.2 ps, FF hold +4.2 ps;
                                         insertion 419.6 ps, skew 59.9 ps over 43,899 sinks
Equivalence, A0 final netlists  1        both equivalent (the top's slices as black boxes)
Own checks, A1                  1.5      pass; flat timing setup +11.2 ps, FF hold +4.2 ps
A1 checks                       1.5      pass
Base layers, A1 against A0      2.5      no difference at either level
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

No step failed. The lock check passed in every whole run. At both tops the
bench, gate-level simulation, coverage and mutant checks ran ``reset_core``
with its core-reset sweep, and no pending row but the top's synthesized cell
count is left.

The top's worst functional paths in its whole run, as
``scripts/worst_paths.py`` lists them from the run's reports:

.. code-block:: text

   func   setup SS  fill_valid                                                          u_fill_router.key_q[52]$_DFFE_PP_            +9.6
   func   setup SS  fill_valid                                                          u_fill_router.key_q[63]$_DFFE_PP_            +9.6
   func   setup SS  u_lane2.state_r1[0]$_DFF_P_                                         u_lane2.state_p[27]$_DFF_P_                  +11.1
   func   hold FF   u_lane0.g_word[1].stored_word[28]$_DFF_P_                           u_lane0.word_select[1]$_DFF_P_               +4.1
   func   hold FF   u_dispatch.g_queue[2].u_queue.g_entry[1].fingerprint_q[31]$_DFF_P_  u_lane0.word_operand[20]$_DFF_P_             +4.7
   func   hold FF   u_lane2.word_operand[11]$_DFF_P_                                    u_lane2.state_r3[15]$_DFF_P_                 +4.7

3 Release bars
==============

``signoff run --release`` was then run on each of the four levels of the
release build, one at a time with nine cores, each with its own ``--out``.
The release bars leave nothing open. The verdicts are listed in the following
table.

================ ============================================================ =========== ========
Level            Verdict                                                      Record      Minutes
================ ============================================================ =========== ========
``fhc_slice``    SIGNOFF PASS fhc_slice: 29 passed                            15 of 15    8.5
``fhc_slice-a1`` SIGNOFF PASS fhc_slice-a1: 30 passed                         15 of 15    9
``fhc_top``      SIGNOFF PASS fhc_top: 30 passed                              19 of 19    37.5
``fhc_top-a1``   SIGNOFF PASS fhc_top-a1: 31 passed                           19 of 19    41
================ ============================================================ =========== ========

Release 1.3 therefore passes the release bars at all four levels.

4 Figures
=========

The figures of both releases are listed in the following table. The release
1.2.1 column is that release's run (``release_5.rst``), on release 1.2's
layouts.

============================================== ================ ================
Figure                                         Release 1.2.1    Release 1.3
============================================== ================ ================
Top setup at SS, A0 / A1 (ps)                  +13.1 / +13.0    +9.6 / +6.6
Top hold at FF, A0 / A1 (ps)                   +3.7 / +3.7      +4.1 / +4.1
Flat timing FF hold, A0 / A1 (ps)              +1.5 / +1.7      +4.2 / +4.2
Top synthesized cells, A0 / A1                 42,609 / 42,626  42,551 / 42,516
Top placed cells                               58,898           57,909
Hot-handle recovery, drawn case, A0 / A1       81 / 100         81 / 100
Hot-handle recovery, worst case, A0 / A1       87 / 112         87 / 112
Lookup interval, 32 / 128-byte handles         4 / 10           4 / 10
Slice hit latency (cycles)                     6                6
Bench time of all runs, top A0 / A1 (s)        12.7 / 14.7      25.4 / 19.5
Bench time of all runs, slice A0 / A1 (s)      1.35 / 1.63      2.14 / 1.58
Coverage of the top, lines / branches          not judged       100% / 100%
Mutants of the top, A0 / A1 (all, control)     not judged       100/95, 96.7/95%
Power, slice / top (mW, estimates)             63.21 / 299.96   63.21 / 299.77
============================================== ================ ================

The bench times are the sign-off command's own figures, read while other
checks of the same run shared the machine; the top's twelve runs took 15.4 s
in a run of the bench alone. The top's coverage and mutants were judged in
release 1.2.1 only on a copy of its description without the core-reset
sweep.

``--record`` wrote the figures to ``runs/signoff.csv``.

5 Not run
=========

- The DRC check judged one draw of windows at each level in the whole runs
  and the release bars: 212 of the top's 1,056 windows at A0. Release 1.2's
  further draws with other seeds were not repeated for the new top layout.
- The mutant checks made each level's default draw only; the draws with
  seeds 2 and 3 of ``mutants_4.rst`` were not repeated.
