.. ===========================================================================
   mutants_3.rst
   Surviving mutants of release 1.2 at every level
   ===========================================================================

===============================
Release 1.2 mutants, survivors
===============================

1 Starting point
================

Release 1.2's whole sign-off runs (clean checkout of ``e932be7``,
``runs/release_4.rst``) left the survivors in the following table. The
place and change are the run's own words in ``mutants/mutants.csv``. The bit
or entry was read off the run's drawn netlist (``mutants/mutated.v``).

=========== ====== =============================== ==================================================
Level       Mutant Place                           Change, as read off the drawn netlist
=========== ====== =============================== ==================================================
fhc_top     14     ``fhc_ring_registers.sv:235``   the ring's counter copy loads while the snapshot
fhc_top-a1                                         handshake is open instead of when it closes
fhc_top     97     ``fhc_slice_plru.sv:65``        slice 0: one tree row is cleared in every cycle
fhc_top-a1                                         of the clear sweep but its own
fhc_top-a1  1      ``fhc_slice_tracker.sv:159``    slice 2: the drain index of tracker entries 14
                                                   and 15 swapped
fhc_slice   97     ``fhc_slice_plru.sv:65``        tree row 0x1d cleared in every cycle of the
(both)                                             sweep but its own
fhc_slice   104    ``fhc_slice.sv:368``            the S3 stale release ignores ``r2_valid_q``
(both)
fhc_slice   107    ``fhc_slice_plru.sv:66``        tree bit 2 of set 0x2c is written in every
(both)                                             cycle except a touch of way 2 or 3 of that set
fhc_slice   19     ``fhc_slice_tracker.sv:62``     entry 14 counts as parked from entry 15's state
-a1
fhc_slice   99     ``fhc_slice_tracker.sv:231``    entry 15 can never become released
-a1
=========== ====== =============================== ==================================================

Both testbenches are under the specification's lock, so no test was added.
Each survivor was instead classed by reading the RTL, and where a claim rests
on behaviour, by runs of the simulator on copies of the sources outside the
checkout (section 3). No file of the project changed.

2 Classes
=========

The survivors fall into four classes, listed in the following table.

=================================== ====================== ==============================
Class                               Mutants                Ground
=================================== ====================== ==============================
No port change                      top 97, slice 97, 104  reading of the RTL
Out of reach under the A1 rule      top-a1 1, slice-a1 99  reading, and probe runs
Port change that the benches miss   slice 107, slice-a1 19 hand-made copies, caught by a
                                                           changed case
Within the datasheet's freedom      top 14                 probe runs
=================================== ====================== ==============================

**No port change.** The two clear mutants (97) move the clear of one row from
its own cycle of the 256-cycle sweep to every other cycle of it. The row
still ends at 0, and no lookup enters during the sweep, as section 6 of the
previous survivor record (``runs/mutants_top_2.rst``) shows for set 0xd9; the
argument holds for any row. Mutant 104 drops ``r2_valid_q`` from the S3 stale
release. Capture loads ``r0_q`` in every cycle, with the kind OP_LOOKUP unless
an update or an internal operation is taken. A kind of OP_STALE comes only
from an accepted HANDLE_STALE, which is an operation and sets the valid bit,
so from the third cycle of reset on a stale kind in S3 is always valid. The
sign-off's prover did not settle it, since ``r0_q`` has no reset.

**Out of reach under the A1 rule.** At A1 a lookup is accepted only while
more than two entries are free. The free count already counts every lookup
and hold accepted and not yet past S3, and operations reach S3 in order, so a
lookup finds at least three free entries when it is allocated. It takes the
lowest, never entry 14 or 15. Only holds reach those two, and a held entry is
freed straight from HELD, never through RELEASED or the drain. Mutant 1 of the
A1 top changes the drain of entries 14 and 15 only, and mutant 99 of the A1
slice the step of entry 15 into RELEASED. Both were caught at A0, where the
hot-handle cases fill all sixteen entries. In the A0 top's run of hot_handle
(seed 11), the sign-off's mutant bench gave two responses with another
lookup's data (first at cycle 2393).

**Port change that the benches miss.** Mutant 107 lets tree bit 2 of set
0x2c follow the way of whatever set was last touched, so the choice between
ways 2 and 3 in that set is wrong about half the time. The slice bench's
replace case did not fail with a hand-made copy (five seeds), and the top
bench's victim-order check runs in set 0xd9 only. The same check in set 0x2c
failed on the copy at step 7. Mutant 19 makes entry 14's release depend on
entry 15's state. The A1 slice bench parks two holds in entries 14 and 15 and
releases 14 first, while 15 is still held, so the release is right. With the
two releases swapped in a copy of the bench, entry 14 stayed held and the
copy failed at cycle 841 (``lookup_ready is low with 13 entries in use``).
At A0, where lookups fill entry 15, the reset case caught it.
Both are weaknesses of the locked benches and stay listed.

**Within the datasheet's freedom.** Mutant 14 loads the ring copy of the
counters in every ring cycle while the snapshot handshake is open, instead of
once the synchronised acknowledge says that the core's snapshot is stable.
In the ecc case the copy then followed a new snapshot 18 ns after it was
taken, against 38 ns for the design. Both are within the datasheet's bound of
8 ``ring_clk`` cycles (interface datasheet, section 7.1), and a zero-delay
simulation shows no torn word, so no port check that the datasheet supports
can see it. In silicon the mutant samples a bus from the ``clk`` domain
without the handshake's qualifier, which is the fault that the crossing's
design avoids.

3 Probe runs
============

The runs took the A1 tree of the release build (``make a1-tree``) and the A0
sources, copied outside the checkout, with ``$display`` lines added to the
tracker for each allocation, each hold freed and each drain. All 24 runs of
both benches at A1 passed with the probes in. No lookup was allocated to
entry 14 or 15 in any of them, and holds reached those entries only in the
slice's ``a1_tracker`` case, which frees entry 14 before entry 15. The
highest entries that lookups took are listed in the following table.

==================== ================================ ================
Bench at A1          Highest lookup entry             Runs
==================== ================================ ================
Top, slices 0 to 3   13 (backpressure, hot_handle)    all 12 passed
Slice                13 (six of the 12 runs)          all 12 passed
==================== ================================ ================

The hand-made copies of mutants 19, 107 and 14 are these changes:

.. code-block:: text

   19   fhc_slice_tracker.sv, g_state: is_parked[14] reads state_q[15]
   107  fhc_slice_plru.sv, row 0x2c: bit 2 written when !(selected && pending_way_q[1])
   14   fhc_ring_registers.sv: count_copy_q loads on !snapshot_ready && snapshot_primed_q

Each unchanged source passed the same case: the A1 slice's ``a1_tracker`` with
the swapped releases, the top's ``commands`` (seed 2) with its victim-order
check in set 0x2c, and the top's ``ecc`` (seed 6).

4 Not checked
=============

The copies are of the RTL, not of the drawn netlists, so each is only as
close to the sign-off's mutant as the reading of that netlist. Set and bit of
the top's mutant 97 were not decoded. No copy of mutants 1, 97, 99 or 104 was
simulated. The survivors change no figure: the scores of release 1.2 stand
above their limits (``runs/release_4.rst``).
