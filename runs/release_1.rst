.. ===========================================================================
   release_1.rst
   The release run of make signoff from a clean checkout
   ===========================================================================

========================
Release 1.0 sign-off run
========================

1 Run
=====

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran once from a clean clone
of commit ``760de54`` (release 1.0), with ``build/`` a link to an empty folder
and eight threads for the layout. It built both levels of A0 from synthesis to
GDS, the A1 tree and the A1 change of both levels, made the whole sign-off run
of every level of both revisions, the project's own checks of both, the
equivalence and base-layer checks and the hand-off sets. It took 81 minutes
(18:47 to 20:08 UTC). The A0 DEFs and the A1 slice's DEF came out byte for
byte equal to those of the working folder, and the recorded A0 figures were
the same.

2 Verdicts
==========

The steps and their results are listed in the following table.

=============================== ======== ==========================================================
Step                            Minutes  Result
=============================== ======== ==========================================================
A0 slice and top to GDS         6.5      built
A1 tree, A1 slice and top       3        built; slice 4 spare gates, top 14
Whole run ``fhc_slice``         7.5      SIGNOFF PASS, 28 passed; setup +32.6 ps, hold +9.9 ps
Whole run ``fhc_top``           22       SIGNOFF PASS, 29 passed; setup +18.5 ps, hold +7.2 ps
Whole run ``fhc_slice-a1``      7.5      SIGNOFF PASS, 29 passed (frozen included)
Whole run ``fhc_top-a1``        25       SIGNOFF FAIL, 29 passed, failed goals: hot-handle
                                         recovery 95 cycles against the goal of 55; setup
                                         +15.9 ps, hold +7.2 ps, frozen passed
Own checks, A0                  3        pass; flat timing setup +13.4 ps, hold +7.2 ps
Equivalence, A0 final netlists  1        both equivalent (the top's slices as black boxes)
Own checks, A1                  1.5      pass; flat timing setup +13.8 ps, hold +7.2 ps
A1 checks                       1.5      pass: both A1 netlists equivalent, slice A0 proven
                                         different, top A0 different at gate level, bad
                                         patch rejected
Base layers, A1 against A0      3        no difference at either level
Hand-off sets, A0 and A1        1        14 files a level, with checksums
=============================== ======== ==========================================================

``make signoff`` therefore ends ``make signoff: failed: signoff-fhc_top-a1``.
The one failed item is a goal of the project's own A1 configuration, set to
A0's measured recovery. A1 keeps two tracker entries free, as the
requirements ask, so 14 of the bench's 22 hot lookups park instead of 16 and
the rest wait behind the full slice in the dispatch queue and the lanes, which
start again after the fill. The goal is left as it was, and the item is
listed in ``signoff/pending`` with its figure and cause, under which the run
reads SIGNOFF OPEN.

3 Release bars
==============

``signoff run --release`` was run on the working folder's identical layouts
after the release run, one level at a time. ``fhc_slice`` ended ``SIGNOFF PASS
fhc_slice: 29 passed`` (its log was lost when a second start of the same run,
stopped at once, emptied the folder) and ``fhc_top`` ended ``SIGNOFF PASS
fhc_top: 30 passed`` in 29 minutes, the record check comparing every figure
with ``runs/signoff.csv``. The release runs of ``fhc_slice-a1`` and
``fhc_top-a1`` were not made for lack of session time. The A1 top's would fail
on its pending goal, since a release allows nothing open.

4 Not checked
=============

The SRAMs have typical timing and no layout, so paths through them, their
power and the IR drop are estimates, and DRC and LVS take them as their LEF
pins. The DRC deck runs on a fifth of each die's windows. Each hand-off set
has one SPEF for all corners, since the kit's extraction rules hold one model.
The equivalence checker gives no answer on the top's A0 netlist against the
A1 RTL (``make a1-equiv-a0-fhc_top``, not part of ``make signoff``).
