.. ===========================================================================
   mutants_top_2.rst
   Surviving control mutants of the top testbench
   ===========================================================================

==============================
Top control mutants, survivors
==============================

1 Starting point
================

The top's last whole sign-off run (``build/signoff/fhc_top``) caught 14 of 20
control mutants, the bar itself. The six survivors and what each changes are
listed in the following table. The changes were read off the drawn netlist
(``mutants/mutated.v`` of that run), which names the exact bit.

====== ================================ ===================================================
Mutant Place                            Change in the drawn netlist
====== ================================ ===================================================
97     ``fhc_permission_cache.sv:217``  ``s0_fields_q`` loads the lookup port every cycle
98     ``fhc_slice_plru.sv:66``         slice 1, set 0xd9: write enable of tree bit 1
                                        inverted, so the bit follows the last S3 way
99     ``fhc_slice_plru.sv:65``         slice 0, set 0xd9: the clear writes the row in
                                        every clear cycle but its own
100    ``fhc_miss_arbiter.sv:131``      ``last_q`` never moves, so the lowest source wins
102    ``fhc_request_ingest.sv:180``    every beat at the input buffer's head waits while
                                        a MALFORMED answer waits
109    ``fhc_permission_cache.sv:772``  the permission cache always reports idle
====== ================================ ===================================================

2 Datasheet
===========

The interface datasheet gained four statements of behaviour that the frozen RTL
already has, and each is checked by the top testbench:

- 3.5 Acceptance behind a malformed request: the input buffer, the MALFORMED
  holding register, and which beats wait behind a waiting answer.
- 5.7 Replacement order: the tree bits, what marks a way, the clear after reset
  and after HANDLE_FLUSH, and the victim order of a cleared set (table).
- 6.4 Order of miss notices: five sources served round-robin, so a ready notice
  leaves after at most four others.
- 7.3 Key change (two sentences added): a request is answered once its
  response is taken, so ``req_ready`` stays low while such a response waits
  and rises no earlier than six cycles after the last one.

Section 5.1 now refers to 5.7.

3 Checks
========

The bench already had twelve runs, the most that the sign-off allows, so the
checks are tasks of their own, called from existing runs. They are listed in
the following table.

============================== ================= =========== ===========
Task                           Run               Section     Mutant
============================== ================= =========== ===========
``check_victim_order``         ``commands``      5.7         98
``check_notice_order``         ``backpressure``  6.4         100
``check_malformed_acceptance`` ``malformed``     3.5         102
``check_key_change_drain``     ``key_change``    7.3         109
============================== ================= =========== ===========

``check_victim_order`` runs in set 0xd9 of slices 1 and 0, right after the
clear that follows reset and again right after a HANDLE_FLUSH, 40 lookups each.
It predicts every hit and miss from the 5.7 rules and counts notices. Set 0xd9
was chosen because the draw placed both tree mutants there. The first version
took the first eight and then eight more fixed picks, and it passed on mutant
98. Traces of that mutant showed it choosing the wrong way twice, and the two
wrong choices swapped two handles' ways without changing which handles were
held. The fixed picks now look up, right after each such choice, the handle
that a wrong choice would have evicted. Random picks follow.

``check_notice_order`` holds ``miss_ready`` low while three new handles in
every slice and two missing permission keys of a cached handle are looked up,
then checks the source of each of the 14 notices against the round-robin rule.
``check_malformed_acceptance`` holds ``rsp_ready`` low behind three one-beat
malformed requests, expects four well-formed requests to be taken within 200
cycles, and then expects a fourth malformed beat and exactly one beat behind it.
``check_key_change_drain`` parks a lookup, commits a key, releases the lookup
with ``rsp_ready`` low and expects ``req_ready`` low and STATUS bit 1 set for
600 cycles. ``req_ready`` rose 12 cycles after the response was taken (the
datasheet bound is 6).

4 Bad cases
===========

Each check was run against its mutant applied by hand to a copy of the RTL
outside the checkout, in the simulator. The patches are kept in
``tb/top/bad_cases/``, and ``make -f tb/top/bad_cases.mk top-bad-cases``
applies each to a fresh copy and expects the run to fail with the check's
message. All four failed as expected. Their first errors were:

.. code-block:: text

   victim_order          ERROR cycle 1626: victim order, set 000000d9 of slice 1, step 11:
                         notices of handle 4 (way 0): 1, expected 0
   notice_order          ERROR cycle 1471: notice order: notice 1 from source 0 after
                         source 0, expected source 1
   malformed_acceptance  ERROR cycle 3352: malformed acceptance: well-formed requests
                         refused behind a waiting MALFORMED answer
   key_change_drain      ERROR cycle 6406: drain check: req_ready rose while a response
                         of the old key waited at the west port

The drawn netlist of the last sign-off run was also built with Verilator in a
scratch folder, against the bench as it stood before the victim-order picks were
changed. Mutants 100, 102 and 109 failed there with the same messages. Mutant 98
passed there, which led to the change of picks above. Mutants 97 and 99 passed
all twelve runs.

5 Runs
======

The top's runs used ``-j 4``. The figures are listed in the following table.

====================== ========================= ========================= ====================
Figure                 Before (``fhc_top``)      After                     Folder
====================== ========================= ========================= ====================
Bench runs             12 pass                   12 pass                   ``h1.function``
Lines, branches        98.8%, 98.6%              98.8%, 98.6%              ``h1.function``
Simulation time        2.6 s                     4.4 s                     ``h1.function``
Mutants, all           28 of 30                  28 of 30 (93.3%)          ``h1.mutants``
Control mutants        14 of 20                  18 of 20 (90%)            ``h1.mutants``
====================== ========================= ========================= ====================

``signoff run signoff/fhc_top.toml --only lock,design,bench,coverage`` ended
``SIGNOFF PARTIAL`` with lock, design (12 runs, at most 12), coverage and bench
passing. ``signoff run signoff/fhc_top.toml --only mutants`` (14 minutes) ended
``SIGNOFF PARTIAL`` with mutants passing. It drew the same 30 and 20 mutants as
the last whole run. Mutant 98 was caught by ``commands``, 100 by
``backpressure``, 102 by ``malformed`` and 109 by ``key_change``:

.. code-block:: text

   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivors 13 and 23 of the whole draw are not control mutants and were not
taken up here.

6 Survivors left
================

Mutant 97 changes no port. The fields of a lookup are taken into
``s0_fields_q`` in the cycle it is accepted and copied to S1 in the next cycle,
whatever ``s0_fields_q`` does later. The mutant changes only the copies in
stages that hold no lookup. Those reach the permission cache's response
registers, which the response queue writes only for a valid response, so no
``rsp_*`` port ever shows them.

Mutant 99 changes no port. The clear of a row is moved from its own cycle of the
256-cycle sweep to every other cycle of it, so the row still ends at 0. The one
difference would be a touch of set 0xd9 landing after the sweep has passed that
set. A lookup that is in the slice when a HANDLE_FLUSH starts touches its set
within the first few cycles of the sweep, well before the sweep reaches 0xd9,
and no lookup enters during the sweep.

7 Not run or unchecked
======================

The slice's own bench and mutants ran with ``--only bench,mutants`` into
``build/signoff/h1.slice`` (4 minutes). The bench passed, and the mutants gave
30 of 30 and 17 of 20 control, as in the slice's last whole run. Its survivors
97 and 107 are in the tree rows, 104 in the slice's S3 decode. The slice's bench
was not changed, and those three were not analysed.

The whole-draw rerun used Verilator on a scratch build, and the bad cases used
the simulator; neither is part of the sign-off. No gate-level run was made.

The ``README.md`` line on the 14 of 20 control mutants is not changed here.
