.. ===========================================================================
   release_5.rst
   Release 1.2.1: make signoff, release bars and DRC draws
   ===========================================================================

=============================
Release 1.2.1 sign-off run
=============================

1 Run
=====

``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran once from
a clean clone of commit ``42f1cb2``, with ``build/`` a link to an empty folder
and eight threads for the layout. The commit holds the testbenches of release
1.2.1 (``benches_2.rst``) on release 1.2's RTL, constraints and flow. Later
commits change documents and records only. The run took 102 minutes
(08:10:28 to 09:52:06 UTC).

The A0 DEF and GDS files of both levels and the A1 DEF and GDS files of both
levels came out byte for byte equal to those of release 1.2's clean-clone run
(``release_4.rst``). Release 1.2's three DRC draws at each level therefore
stand for this release (``release_4.rst``, section 5): 74 of 198 windows of
each slice and 318 of 1,056 windows of each top, with no judged marker.

2 Verdicts
==========

The steps and their results are listed in the following table.

=============================== ======== ==========================================================
Step                            Minutes  Result
=============================== ======== ==========================================================
A0 slice and top to GDS         6.5      built
A1 tree, A1 slice and top       3        built; slice 4 spare gates, top 14
Whole run ``fhc_slice``         8.5      SIGNOFF PASS, 28 passed; setup +66.6 ps, hold +8.1 ps
Whole run ``fhc_top``           30       SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants,
                                         gatesim; setup +13.1 ps, hold +3.7 ps; hot-handle
                                         recovery 81 cycles, worst case 87 (goals 93)
Whole run ``fhc_slice-a1``      8.5      SIGNOFF PASS, 29 passed (frozen included)
Whole run ``fhc_top-a1``        34.5     SIGNOFF OPEN, 26 passed (frozen included); open as at
                                         A0; setup +13.0 ps, hold +3.7 ps; recovery 100, worst
                                         case 112 (goals 118)
Own checks, A0                  2        pass; flat timing setup +19.7 ps, FF hold +1.5 ps;
                                         insertion 442.5 ps, skew 69.0 ps over 43,897 sinks
Equivalence, A0 final netlists  1        both equivalent (the top's slices as black boxes)
Own checks, A1                  1.5      pass; flat timing setup +19.7 ps, FF hold +1.7 ps
A1 checks                       2        pass
Base layers, A1 against A0      3        no difference at either level (419,936 placed
                                         instances at the top, 154,872 in the slice)
Hand-off sets, A0 and A1        1        built
=============================== ======== ==========================================================

The summary of ``make signoff`` lists each level's verdict line as the command
printed it:

.. code-block:: text

   make signoff: fhc_slice: SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: fhc_top: SIGNOFF OPEN fhc_top (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: fhc_slice-a1: SIGNOFF PASS fhc_slice-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: fhc_top-a1: SIGNOFF OPEN fhc_top-a1 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, faults, record
   make signoff: not signed off: fhc_top fhc_top-a1

No step failed. The lock check passed in every whole run.

Both tops are SIGNOFF OPEN. Their bench and gate-level checks fail on one run
only, ``reset_core`` with ``+copy_reset_sweep``, whose sweep of core resets over
a counter snapshot exchange finds a fault of the design
(``counter_exchange_fault.rst``). Their coverage and mutant checks need every
run to pass and fail for that reason alone. These four failures are the
pending rows of ``signoff/pending``. Every other check of both tops passed,
the lock included.

3 Release bars
==============

``signoff run --release`` was then run on each of the four levels of the
release build, each with its own ``--out``. The release bars leave nothing
open, so the pending rows of the tops count as failures there. The verdicts
are listed in the following table.

================ ============================================================ =========== ========
Level            Verdict                                                      Record      Minutes
================ ============================================================ =========== ========
``fhc_slice``    SIGNOFF PASS fhc_slice: 29 passed                            15 of 15    25
``fhc_slice-a1`` SIGNOFF PASS fhc_slice-a1: 30 passed                         15 of 15    25
``fhc_top``      SIGNOFF FAIL fhc_top: 26 passed; failed: bench, coverage,    19 of 19    39
                 mutants, gatesim
``fhc_top-a1``   SIGNOFF FAIL fhc_top-a1: 27 passed; failed: bench, coverage, 19 of 19    41
                 mutants, gatesim
================ ============================================================ =========== ========

Each failure of the tops is the ``reset_core`` run with ``+copy_reset_sweep``
(``counter_exchange_fault.rst``), and every other check passed, DRC, LVS and
the lock included. The two slices ran side by side with three cores each while ``make
signoff`` finished. Each top ran with nine cores, beside mutant draws of the
top (``mutants_4.rst``).

4 Figures
=========

The layouts are those of release 1.2, so the timing, power, IR drop, DRC and
size figures are too, within the record's tolerance. The bench figures moved,
because the testbenches changed and both builds now run the same stimulus for
a seed. They are listed in the following table.

============================================== ================ ================
Figure                                         Release 1.2      Release 1.2.1
============================================== ================ ================
Hot-handle recovery, drawn case, A0 / A1       55 / 95          81 / 100
Hot-handle recovery, worst case, A0 / A1                        87 / 112
Lookup interval, 32 / 128-byte handles         4 / 10           4 / 10
Slice hit latency (cycles)                     6                6
Bench time of all runs, top A0 / A1 (s)                         12.7 / 14.7
Bench time of all runs, slice A0 / A1 (s)                       1.35 / 1.63
Power, slice / top (mW, estimates)             63.20 / 299.99   63.21 / 299.96
============================================== ================ ================

Power follows the activity of each bench's workload run, whose stimulus
changed with the draws. ``--record`` wrote the figures to
``runs/signoff.csv``.
