.. ===========================================================================
   hot_handle_goal.rst
   Hot-handle recovery goals of both revisions
   ===========================================================================

====================================
Hot-handle recovery goals, A0 and A1
====================================

1 The first A1 goal
===================

The A1 top's configuration bounded ``bench_hot_handle_recovery_cycles`` at
55 cycles, which was A0's measured figure. Release 1.0's whole run of
``fhc_top-a1`` measured 95 cycles and ended with that goal as its only failed
item. A0's configuration had no bound on the figure.

The goal could not hold on a correct A1. The requirements give no bound on
this figure, and A1 keeps two tracker entries free by definition, so 14 of
the 22 hot lookups park instead of 16. The lookups that do not park wait in
the dispatch queue, the lanes and the request port, and those still at the
request port are hashed after the fill, 16 cycles a hash on 32-byte handles.
On A1 the last hot lookup is the third hash of its lane after the fill, which
adds 32 cycles that A0's run did not have.

2 Derivation
============

The interface datasheet derives the recovery of the testbench's
``hot_handle`` case from the loops that set it (section 5.8): the fill's
turnaround to the tracker release, the drain of the parked lookups, the
lookup port and dispatch credits, the hashes ahead in the lanes, the lane's
transfer, the slice, the merge nodes, the permission cache and the response
queue. The terms were checked against traces of the fill, the releases and
each hot response in the simulator, and reproduce every measured figure
below exactly. The bound is 93 cycles on A0 and 118 on A1.

3 Goals and figures
===================

The goals and figures before and after are given in the following table.
Measured figures are from the sign-off command's bench runs (seed 11).

========== =========== ========== ======== =====
Revision   Goal before Goal after Measured Bound
========== =========== ========== ======== =====
A0         none        93         55       93
A1         55          118        95       118
========== =========== ========== ======== =====

Each configuration names the datasheet section beside its goal. Neither
measured figure exceeds its derivation, so no fault of the design was
found, and the pending row of the A1 goal is removed.

4 Weaknesses
============

* The testbench draws the hash key as a concatenation of two calls to its
  64-bit random function, whose order of evaluation the language leaves
  open. The simulator and the sign-off command's bench build evaluate them in
  opposite orders, so the same seed gives another key and other slices for
  the interleaved handles. The simulator measures 81 cycles on A0 and 96 on
  A1 (within 93 and 118), and the same terms give both. The testbench is
  under the specification's lock, so this stays as found.
* Two allowances of the bound (three cycles for the lane arbiter, three for
  the merge nodes and the permission cache) are argued from the traffic
  rates and not proven cycle by cycle. No traced run lost a cycle to either.
* The worst placement of the interleaved handles (all in the hot slice) is
  argued and was not simulated. The bound holds for this case alone:
  32-byte handles, 22 hot lookups and two other lookups after each.
