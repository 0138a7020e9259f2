.. ===========================================================================
   fhc_top_outline_2.rst
   Top outline attempts at the die-area goal
   ===========================================================================

======================================
fhc_top outline attempts, second round
======================================

1 Goal and cause
================

The outline goal is a die of at most 104,800 um2 for the top, which is the
frozen design's final cell area at 52% of the core less slices, SRAMs and
their keep-outs (specification, floorplan section). The frozen outline was
473.742 x 226.26 um (107,189 um2). The first round of trials
(``fhc_top_outline.rst``) varied only the strip's depth and channel width of
one floorplan, and counts as one attempt.

The horizontal track budget of the strip (specification, section on the
horizontal track budget) gives the cause. At the cut between slices 2 and 3
about 1,970 nets cross against 2,214 usable horizontal tracks, and 459 of them
are scan nets: 170 of them the slice chains' nets from the east scan pins to
each slice's port edge, the rest the top's own chain hops and scan enable.
Without the scan nets that cut needs a strip of 35.5 um instead of 46.3 um.

Three attempts that differ in kind were made from commit ``2217edd``, each
through global routing (the second was stopped at repair), in its own
worktree and build folder (``trial b``, ``trial b2``, ``trial n``). Figures
are the flow's own reports at detailed placement (3_4) and global route (5_1,
SS setup after the second repair pass). The router's overflow is zero in
every run that reached global route: no gcell edge exceeds its capacity. The
"excess" column counts the edges over the capacity less the 25% adjustment,
which the router accepts because they all have free tracks.

2 Attempts
==========

The attempts and their figures are listed below. The baseline is the frozen
floorplan rebuilt on the same slice views.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Die (um), area (um2)
     - Aspect
     - WNS 3_4 (ps)
     - WNS 5_1 (ps)
     - Excess (tracks)
     - Wire (m)
     - Result
   * - Baseline: SRAM column, strip 52 um
     - 473.7 x 226.3, 107,189
     - 2.09
     - +36.6
     - +14.9
     - 2,401
     - 1.14
     - misses the area goal
   * - b: no column, SRAM row in the strip at x = 100 um, strip 58 um
     - 442.7 x 232.2, 102,806
     - 1.91
     - -41.8
     - not reached
     - 166,380 at 3_4
     - 1.59 at 3_4
     - failed
   * - b2: no column, SRAM row at the strip's west end, strip 62.3 um
     - 442.7 x 236.5, 104,718
     - 1.87
     - +50.4
     - +4.3
     - 5,408
     - 1.08
     - meets the goal
   * - n: SRAM column, slice chains on the north edge, strip 46.9 um
     - 473.7 x 221.1, 104,758
     - 2.14
     - +27.6
     - +8.8
     - 2,323
     - 1.14
     - meets the goal, taken

**b.** Taking the column out freed 31 um of width, and the four permission
SRAMs stood in a row against the strip's north edge east of the lanes. The
placer put the response queue, the result merge and most of the permission
cache at the east end (response queue at x = 393 um), 400 um from the west
response ports, and the SRAM row took M2 and M4 from the strip over 90 um.
The worst paths ran from ``rsp_ready`` into the response queue (-63.9 ps at
repair), and hold repair stopped at its buffer limit (RSZ-0060, 6,363
buffers). Congestion at placement, tracks over the adjusted capacity per 20 x
10 um tile (digits are tens, + is 100 or more, x from the west edge)::

     230  .....+++++.............
     220  .....+++++0.00000......
     210  .....+++++0111010......
     200  .....+++++0002001......
     190  ....++++++2034031......
     180  ....++++++1328240......
     170  ....++++++3405002......

.. image:: images/outline_b.png
   :width: 600

**b2.** The same row at the strip's west end puts the permission cache next
to the response ports. The west ports then keep to the 18 um of the west edge
below the SRAM row, which needs every pin track (``-min_distance 1``). Timing
is the best of all, but the excess doubles around the SRAM row's pin channel,
and the aspect falls to 1.87::

     230  ...2+...........00......
     220  ..12+...................
     210  ..32+...................
     200  .024+0001....00.22......
     190  .19++21020.0.01013......
     180  .3+++302201110201200....
     170  .2+++623323223402500....

.. image:: images/outline_b2.png
   :width: 600

**n.** Each slice's 56 chain ports stand on the north edge over the same 12 um
as the slice's own scan pins, and its stage flops beside those ports, so the
chain nets cross the strip on the vertical layers (M5 was 20% used) instead of
running along it. The strip then fits the goal at 46.9 um with the excess of
the 52 um baseline. The worst paths at global route are inside a hash lane
(``u_lane0.word_operand[61]``, +8.8 ps) and the fill router's ready register
(+9.5 ps). The remaining hot spot is over slice 3's east end, where the top's
own chains and the ring registers meet::

     230  ........................
     220  ..........0......03.....
     210  ..........0010..02+.....
     200  .......00.31120.23+.....
     190  .....0002065563055+.....
     180  .....1222199894078+0....
     170  ..0001332288+73277+10...

.. image:: images/outline_n.png
   :width: 600

3 Decision
==========

Attempt n is taken: it meets the area goal with the least congestion, keeps
the column's short response path, and its aspect (2.14) is as near 2:1 as
b2's (1.87). Its ports of the slice chains move from the east edge to the
north edge, which the floorplan check, the specification's floorplan section
and the integration notes now state. The scan chains were also stitched again
by clock leaf after the tree (own record of the hold buffers in the
specification's size section), which frees area and tracks at both levels.

The maps above come from ``scripts/congestion_map.py`` on the flow's
congestion cell reports. Attempt b was not routed, and no attempt but n was
taken past global route.
