..
   ===========================================================================
   a1_bench.rst
   Testbench runs of the A1 RTL
   ===========================================================================

==================
A1 testbench runs
==================

1 Result
========

The A1 RTL (``eco/a1_rtl.patch``) passes both benches with ``+a1``, and the
A0 RTL fails the A1 cases of both. The A0 runs still pass on the A0 RTL with
the bench patch applied. Every tree was a copy of the files listed by git in
the working checkout, taken between 17:20 and 17:40, so it holds uncommitted top bench
checks of another change as they stood then. The sign-off runs are listed in
the following table.

================================ =========================== ======================= ==========
Run (``build/signoff/``)         Make target                 RTL and bench           Verdict
================================ =========================== ======================= ==========
``a1.fhc_slice.function``        ``a1-bench-fhc_slice``      A1, A1 bench, ``+a1``   design 14 of 14, bench 15 of 15
``a1.fhc_top.function``          ``a1-bench-fhc_top``        A1, A1 bench, ``+a1``   design 14 of 14, bench 16 of 16
``a1.a0.fhc_slice.function``     ``a1-a0-bench-fhc_slice``   A0, A1 bench, A0 runs   design 14 of 14, bench 15 of 15
``a1.a0.fhc_top.function``       ``a1-a0-bench-fhc_top``     A0, A1 bench, A0 runs   design 14 of 14, bench 16 of 16
================================ =========================== ======================= ==========

Each ends ``SIGNOFF PARTIAL`` with ``design`` and ``bench`` passed, since
only those two checks were asked for. The A1 top run's figures are
``bench_lookup_interval_32b_cycles=4``, ``bench_lookup_interval_128b_cycles=10``
and ``bench_hot_handle_recovery_cycles=95`` (55 on A0, where the hot handle
parks two more lookups in the tracker before the fill). The slice's hit
latency stays 6 cycles. Lines of the A1 case logs follow::

  NOTE  cycle 330: lookup_ready fell in cycle 311 with 2 entries free
  NOTE  cycle 632: two holds accepted in 5 cycles with 14 entries parked by misses
  INFO A1 squash: 321 requests, 0 answered wrong; under root squash alone 48 with gid 0 and 49 with another gid

2 A1 cases on the A0 RTL
========================

``make a1-fails-on-a0`` runs the slice's ``+test=a1_tracker +a1`` and the
top's ``+test=permission +seed=3 +a1`` in the simulator on the A0 RTL with the
bench patch. Both fail, each with the error that the A1 change removes::

  ERROR cycle 311: lookup_ready is high with 14 entries in use and 0 hit unmatched
  ERROR cycle 330: a miss was accepted with 2 entries free
  INFO A1 squash: 321 requests, 48 answered wrong; under root squash alone 48 with gid 0 and 49 with another gid

The 48 wrong answers are exactly the requests with gid 0 under root squash
alone, and every other squash setting and flavor answers as on A1. On the A0
RTL the slice's holds case is not reached in a readable form: the bench stops
printing after 40 errors, and the run ends with 15 updates queued behind a
hold that waits for an entry (design review case C4).

3 Changes to the benches
========================

The slice bench's threshold became a variable, and its ``hot`` run admits
``TRACKER_DEPTH`` less the threshold, so it runs on both revisions. The top
bench's ``hot_handle`` run failed on A1 with ``hot handle lookup answered
before its fill`` twice. Its check took a lookup that the block had not yet
accepted for one already answered: with two fewer tracker entries on A1, two
more hot lookups wait in front of the block after 600 cycles. The check now
looks for a response, as its message says.

Under the bench build of the sign-off command the top's squash sweep first
gave ``64 with gid 0 and 33 with another gid``. The array pattern that set the
request's nonzero uid and gid left both 0 there, so the flavor sweep had not
covered nonzero IDs. Each element is now set alone, and both builds give 48
and 49.

4 Not run or unmet
==================

* Coverage, mutants and gate-level runs of the A1 RTL were not run, and no
  netlist of the A1 respin was simulated or proved equal to the A1 RTL.
* The top bench takes 139 s for its twelve runs on A1 and 141 s on A0, against
  the 40 s that the sign-off command asks of all runs together. The A0 bench
  already exceeded this before the A1 cases were added.
* ``a1-fails-on-a0`` was not itself run on the A1 RTL as its bad case. The two
  runs that it makes pass on the A1 RTL in the simulator and under the sign-off
  command, which is the outcome on which the target reports a failure.
