.. ===========================================================================
   mutants_4.rst
   Mutant draws of release 1.2.1 at every level
   ===========================================================================

==================================
Release 1.2.1 mutants, three draws
==================================

1 Draws
=======

The mutant check of each level ran with its default draw and with
``--seed 2`` and ``--seed 3``, each in a folder of its own, on the
testbenches of release 1.2.1 (commit ``42f1cb2``). A mutant's number names it
within its own draw only. The default draws of the slices are those of the
whole runs of ``make signoff`` (``release_5.rst``). The other draws were
made with ``make mutants-LEVEL SEED=N``, except the A1 top's seed 2 and 3
draws and the A0 top's seed 3 draw, which ran the same configuration with
``--only design,mutants`` beside the release bars, since the mutant check
runs every bench run itself.

The top's draws read the measurement copy of its design description, which
leaves out the sweep of core resets over a counter snapshot exchange
(``counter_exchange_fault.rst``). That case fails on the design, and the
mutant check needs every run to pass, so the whole runs' mutant checks of both
tops fail and are pending. The scores are listed in the following table.

=============== ======= ============== ============== ======================================
Level           Draw    All (bar 85%)  Control        Survivors (number in the draw)
                                       (bar 70%)
=============== ======= ============== ============== ======================================
fhc_slice       default 30 of 30       18 of 20       97, 104
fhc_slice       seed 2  29 of 30       19 of 20       30, 101
fhc_slice       seed 3  30 of 30       19 of 20       107
fhc_slice-a1    default 29 of 30       17 of 20       19, 97, 99, 104
fhc_slice-a1    seed 2  29 of 30       19 of 20       30, 101
fhc_slice-a1    seed 3  30 of 30       19 of 20       107
fhc_top         default 30 of 30       19 of 20       97
fhc_top         seed 2  28 of 30       17 of 20       14, 15, 96, 99, 109
fhc_top         seed 3  25 of 30       19 of 20       1, 8, 9, 20, 25, 109
fhc_top-a1      default 29 of 30       19 of 20       1, 97
fhc_top-a1      seed 2  28 of 30       17 of 20       14, 15, 96, 99, 109
fhc_top-a1      seed 3  25 of 30       19 of 20       1, 8, 9, 20, 25, 109
=============== ======= ============== ============== ======================================

Every draw but the tops' seed 3 draws passes both bars. Those two score 25 of
30 (83.3%) against the bar of 85%, and their mutant 9 changes ports that the
benches miss (below). Where the check proved mutants equivalent and
drew others in their place, the counts are of the drawn set after that. The
slices' seed 2 and 3 draws ran on commit ``86ba028``, whose slice bench and
RTL are those of ``42f1cb2``.

2 Survivors and their classes
=============================

Each survivor is listed in the following table with its class. A mutant
that two draws share is listed once.

================================ =================================================== ===================
Survivor                         Change                                              Class
================================ =================================================== ===================
slice default 97, seed 3 107;    one PLRU row cleared in every cycle of the clear    no port change
top default 97 (slice 0, set     sweep but its own
0xd9), seed 2 96 (slice 3);
A1 alike
slice default 104; A1 alike      the S3 stale release ignores ``r2_valid_q``         no port change
slice seed 2 30; A1 alike        result queue entry 5's gate enable with write       no port change
                                 pointer bit 1 stuck at 0
slice seed 2 101; A1 alike       ``internal_overwritten`` stuck at 0 in              no port change
                                 ``internal_free``
slice-a1 default 19              entry 14's WAIT term reads entry 15's state         out of reach at A1
slice-a1 default 99              entry 15 can never become RELEASED                  out of reach at A1
top-a1 default 1                 drain index of tracker entries 14 and 15 swapped    out of reach at A1
                                 in slice 2
top seed 2 14; A1 alike          the low merge node counts input 1 as waiting while  within the
                                 it transfers                                        datasheet's freedom
top seed 2 15; A1 alike          lane arbiter pointer bit 1 inverted                 within the
                                                                                     datasheet's freedom
top seed 2 99; A1 alike          a finish also sets the head's done flag when the    no port change
                                 finish is the tail's (lane 0)
top seed 2 109; A1 alike         lane 1's ``finish`` register loses its reset        no port change
top seed 3 1; A1 alike           one PLRU row of slice 0 cleared to 001 instead of   no port change
                                 000
top seed 3 8; A1 alike           slice 1's hold taken whenever the update command    out of reach at A0;
                                 is HANDLE_INVALIDATE_HOLD, without a transfer       missed at A1
top seed 3 9; A1 alike           the dispatch queue's offered flag set after a       port change that
                                 transfer instead of after an offer not taken        the benches miss
top seed 3 20, 25; A1 alike      a queue entry gate's and a permission SRAM's clock  needs delays
                                 pin inverted
top seed 3 109; A1 alike         lane 1's tail done flag after a pop                 not analysed
================================ =================================================== ===================

**No port change.** The clear mutants move the clear of one row from its own
cycle of the 256-cycle sweep to every other cycle of it. The row still ends at
0, no lookup enters during the sweep, and the victim is read only when all four
ways are valid, which means that every way was filled after the clear. Mutant
104 of the default slice draw drops ``r2_valid_q`` from the S3 stale release:
a stale kind in S3 comes only from an accepted HANDLE_STALE, which sets the
valid bit (``mutants_3.rst``). The result queue's write pointer takes only the
values 0 to 5, and with bit 1 stuck at 0 the compare for entry 5 differs only at
7. While a data clear is pending the update port is not granted, so an update
that overwrites the way reaches S3 exactly in the clear's grant cycle, where
``internal_free`` is already true through ``internal_grant_q``. In the hash
lane, a finish with the head already done belongs to the tail, and the mutant
only sets the head's flag again while the tail's is still set; a hand-made
copy that also drops the tail's flag left one request unanswered in five top
runs, so the narrower drawn change is the one that survives. Lane 1's
``finish`` is loaded with ``active & last_flag`` in every cycle of the reset,
and ``active`` is reset, so it is 0 from the second of the 16 reset cycles on.

The cleared value of a row is never read either: every way is filled after
the clear before the victim is used, and the four fills write all three bits
of the row.

**Out of reach at A0.** The datasheet forbids HANDLE_INVALIDATE_HOLD on A0
(section 5.4), and no A0 run sends it, so a hold that follows the command code
without its transfer is never taken. At A1 holds are allowed, but the top
bench sends none, so the same mutant survives the A1 top's draw; the slice's
A1 bench checks holds at its own level, and a top case of section 5.4 is not
written yet.

**Needs delays.** An inverted clock at one gate or memory moves its capture to
the falling edge, where a simulation without delays finds the same values as
at the next rising edge. Timing analysis, not a bench, judges it.

**Port change that the benches miss.** A lookup already offered to a slice
stays valid when the fill router pauses that slice's queue for a command
(section 5.2). Mutant 9 sets the queue's offered flag after a transfer
instead, so the lookup after it can still be offered, and taken, in the first
paused cycle, ahead of a command that its request came after. No run raises a
pause in the cycle after a transfer with a later request queued. The better
test is a case of section 5.2's order in every slice, with commands sent in
the cycle after lookups are taken and requests queued behind them. It is not
written in this release, and the draw stays below its bar.

**Out of reach at A1.** At A1 a lookup is accepted only while more than two
entries are free, so it takes an entry below 14, and only holds reach entries
14 and 15. A held entry is freed straight from HELD, never through WAIT,
RELEASED or the drain. The A1 slice bench now asserts the first part in every
run (``A1 allocation``), and the assertion fails on a copy with the threshold
at zero (``benches_2.rst``).

**Within the datasheet's freedom.** Responses may leave the west port in any
order (interface datasheet, section 4). Mutant 14 lets the low merge node give
input 1 an extra turn before input 0, and the node still moves one result per
cycle, which the bound of section 5.8 allows as one lost turn at each node.
Mutant 15 changes the order in which the lane arbiter serves the four lanes
(0, 3, 2, 1 with all four asking), and can pass a third lane over while two
others alternate. Lanes cannot be seen at the ports, and the datasheet states
the lane order only as a 3-cycle term of the hot-handle bound. Hand-made
copies of both passed the ``hot_handle``, ``workload``, ``backpressure`` and
(for 15) ``random`` runs, and the worst recovery stayed at 87 cycles.

**Answered by new cases.** Earlier draws with seeds 2 and 3 on the
testbenches before their last cases scored 25 of 30 at the slice and 24 of 30
at the top, below the bar. Their survivors changed ports: tag and data
correctors that missed one bit position in one way, a tag syndrome encoder
with one data bit left out, PLRU rows written from other sets or into the
wrong row, and a tag double-bit error queued as a scrub. The slice bench's ECC
cases in every bit and syndrome, its interleaved victim rounds, and the top
bench's victim order in every set and ECC in every bit were written from the
datasheet for these, and kill them in the draws above.

3 Not checked
=============

- Mutant 109 of the A0 top's seed 3 draw (lane 1's tail done flag after a
  pop) was not analysed.
- Mutants 14 and 15 of the top's seed 2 draw are classed by reading and by
  hand-made copies, not by a proof.
- The classes of the hash-lane mutants 99 and 109 and the slice's 30 and 101
  rest on reading the RTL; the command's prover left them undecided.
- Clock inversions at a gate's or a memory's clock pin, which earlier draws
  left (a dispatch queue entry's gate, a permission SRAM's clock), change
  nothing in a simulation without delays and are a matter for timing
  analysis; none of them is in the draws above.
- In the A1 top's seed 2 draw the command's equivalence prover was ended by
  the memory limit (``yosys exited with -9``), so its survivors were not tried
  for equivalence; they are the same mutants as the A0 top's seed 2 draw,
  whose prover ran.
