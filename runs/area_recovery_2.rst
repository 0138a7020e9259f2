.. ===========================================================================
   area_recovery_2.rst
   Layout of the smaller design: outlines, hold and repair causes
   ===========================================================================

=======================================
Area recovery, layout of the new design
=======================================

1 Starting point
================

The netlists of ``area_recovery_1.rst`` (top 42,695 cells, slice 19,656)
were laid out on release 1.1's outlines there. The slice measured 54.6% and
the top 48.8% on the floorplan check, both levels passed their sign-off
runs, and two items stayed open: flat timing across the hierarchy failed at
FF by 2.5 ps on ``req_data[180]`` and ``[165]`` into the request ingest's
gated spare register, and the A1 top failed on slew at its select gate.

Every trial below ran in a build folder of its own, from the same
synthesized netlists and slice views, with the thread count stated, and was
judged at placement, after the clock tree, at global route or on the final
layout by the flow's timing, its clock report, the size and hold reports
(``make size-fhc_top``) and ``scripts/repair_cells.py``. Flat timing of a
trial reads the flow's own netlists and parasitics of both levels
(``make fhc_top-flat_timing-MODE-fast`` with the sign-off folders pointed at
them), not the sign-off command's extraction.

2 Outlines
==========

The slice needs 8,111 um2 of free core at 54% against the 8,022 um2 that its
outline gives (54.6%); its width is set by the four SRAM columns and its
height by the SRAM stack and the port band, and one row less would give
about 55.6%. Its outline of 107.1 x 170.1 um (1.59:1) stays.

The top needs 20,883 um2 of free core at 52%, and each of its rows frees
127.3 um2. Eleven rows would have to go, which gives an aspect of 2.21:1;
at 2.2:1 eight go, from 798 rows to 790. The trial of that outline
(``area_recovery_1.rst``, section 6) measured 52.4%.

3 Early clock for the request port's registers
==============================================

The clock tree stage can move a clock gate up the tree by a set number of
buffers, each move taking the gate's clock pin from a buffer's output to its
input (``early_clock_gates``). The request ingest's four gates were moved,
which clocks its head, spare, header and malformed registers ahead of the
mean arrival against which the request port's minimum input delay of 0
counts.

=========================== ======= ======= ======== ======= ========== ==========
Trial                       Setup   Hold    Placed   Hold    Request    Result
                            (flow)  (flow)  cells    buffers port class
=========================== ======= ======= ======== ======= ========== ==========
798 rows, none (before)     +17.6   +1.2    58,617   3,177   210        flat -2.5 ps
798 rows, two buffers up    +13.3   +7.4    61,304   5,484   0          not taken
790 rows, two buffers up    +8.6    +5.6    57,477   2,826   0          not taken
798 rows, one buffer up     +9.7    +7.4    61,560   5,765   371        not taken
790 rows, one buffer up     \-      \-      \-       \-      \-         setup -62 ps at
                                                                        global route
=========================== ======= ======= ======== ======= ========== ==========

Two buffers up put the ingest registers 30 ps ahead of the mean at FF and
55 ps at SS (``6_final_clock_sinks.rpt``). That took away the request port's
hold class, but the top's own flop skew rose to 96.3 ps at SS, close to the
block-wide limit of 100 ps before the slices' flops are counted, and the
registers on the port's paths then stand outside the window of 5% of the
period that the sign-off's clock check keeps around the mean. One buffer up
kept them inside it, but on 798 rows the request port's class grew to 371
buffers, since the global-route repair of section 5 added them, and on 790
rows the layout stopped before detailed routing on a slice 3 result bit into
the result merge's high node (-62 ps at global route). No early branch was
taken; the mechanism stays in the flow with no gate set.

4 Placement regions for the hash lanes and the result merge
===========================================================

Each hash lane spans x = 125 to 435 um of the strip, and the result merge's
first nodes sit away from the slices they merge. Regions were tried in the
global placement stage, each holding a unit's named registers in a box of
the core.

- The four lanes in boxes of 60 x 42 um east of the request ingest: the
  placer kept the lanes inside, but treated each box as a fence closed to all
  other cells, both with the database's default region type and with its
  suggested type. The dispatch
  (median x = 446 um), the fill router (433 um) and the whole result merge
  went to the strip's east end. The clock tree then spread from 217 to
  830 ps and hold repair stopped at its buffer limit (6,333 buffers).
- The result merge's low and high nodes in boxes of 60 x 42 um between the
  slices that they merge: after the tree setup was -30 ps and hold -4.9 ps.
- The same nodes in boxes of 30 x 20 um: setup -86.5 ps after the tree, and
  global routing stopped with 115,834 tracks of overflow.

No region was taken. Keeping a lane together needs a plan of every unit of
the strip, since a region closes its box to all other cells.

5 Hold repair on global routes and on the routed layout
=======================================================

In the trials whose hold buffers grew, the global-route stage added 2,762 to
3,069 of them, against 316 in the layout of ``area_recovery_1``.
On one 798-row trial the flop skew at FF read 24.1 ps on the placement
estimate, 45.0 ps on the global-route estimate and 34.6 ps on the routed,
extracted layout, so the repair on global routes mends hold that the routed
layout does not have. The top's flow now repairs hold before the tree's
routes exist (placement estimate, margin 6 ps) and after detailed routing,
on extracted wires (new stage ``5_3_hold``, margin 6 ps), and no longer on
the global routes. The slice keeps its repair on global routes; its routed
hold (+8.7 ps) meets the margin, so the new stage leaves it as it was.

=============================== =========== =========== ===========
Trial, 790 rows                 Hold on GR  Hold before After
                                            routed ECO  routed ECO
=============================== =========== =========== ===========
Repair on global routes, 6 ps   repaired    +0.5 ps     +10.4 ps
No repair on global routes      none        +3.2 ps     +6.5 ps
=============================== =========== =========== ===========

The first row's run had a routed repair in the slice too, whose views then
changed the top's synthesis to 42,527 cells; it gave 6,813 hold buffers in
all. The second row's is the taken trial. Its routed repair added 2,050 buffers and routed 3,958 nets again, with no
router fault or antenna violation. The layout tool also pads endpoints that
meet hold narrowly once it repairs (up to 0.6% of the area), which is part of
that count. The taken trial (790 rows, no repair on global routes, routed
repair) gave setup +9.9 ps and hold +6.0 ps at the flow's final timing,
59,564 placed cells and 5,010 hold buffers (2,839 scan shift, 2,159
functional), 52.1% at 2.20:1, and flat timing on the flow's parasitics
passed at FF in both modes with hold +7.3 ps. These trials ran with seven
threads; the release build ran with eight (section 6).

6 Notice queue
==============

The permission cache's miss notice queue (``queue_key_q``) now stands at
x = 90 to 98 um, beside the cache's key rows (75 to 84 um) and S3 register,
in the layouts of ``area_recovery_1`` already: its keys load through a clock
gate, so the placer no longer draws them across the strip. No layout change
was needed for it.

7 Spare clusters off the macros
===============================

A whole sign-off run of the top of the taken trial, from a clean checkout
of its commit, failed the electrical check alone, on slew at 34 inputs of
spare cells (worst ``spare_34_6/A2``, 0.378 ns at SS against 0.32; 28
checks passed; setup +1.7 ps, hold +4.8 ps). Cluster 34's centre, the mean
of the logic that global placement had left in its grid square, lay on
slice 0 (x = 88 um, y = 112 um), and legalization parted its cells to both
sides of the slice, 127 um from their tie cell. The spare stage now moves a
centre that falls on a slice or an SRAM beside that macro, clear of it by
the cluster's extent; 15 of the top's 89 clusters moved, the farthest spare
input stands 5.6 um from its tie cell, and the slice, which sets no such
keep-out, is unchanged byte for byte. The floorplan check's spare items
measured the reach of logic cells to clusters, not the spread of a cluster,
and did not see this. A new item, ``spare ties``, measures each spare's
distance from its cluster's tie cell against the reach of 20 um, and its bad
case (a spare 40 um from its tie cell) fails. It fails the stopped top
(89.9 um), passes the new top (5.4 um) and fails the slice, whose clusters
15 and 19 are parted over SRAMs at 38.3 and 38.5 um; the slice's own
checks therefore fail, and its sign-off slew check passes. Setting the
keep-out for the slice's SRAMs would change the slice's layout and views
and so the top's, and is not done yet.

8 Final layouts
===============

The top was laid out again with the spare change (eight threads, working
folder, commit ``d134d7c``); the slice's layout is that of
``area_recovery_1``. The flow's final timing of the top is setup +19.6 ps
and hold +9.9 ps; the routed hold repair found hold at +2.4 ps, added 2,007
buffers and routed 3,836 nets again with no fault. The floorplan check
measures 51.8% at 2.20:1, and 17.7 um from the farthest logic cell to a
spare cluster.

The size reports give 60,242 placed cells at the top (taps 2,969) and
24,743 in the slice, 159,214 for the block against 168,297 in release 1.1
and the estimate of about 122,000. The top's hold buffers are 4,758 (2,589
scan shift, 1 SRAM, 2,168 functional). ``scripts/repair_cells.py
--compare`` against release 1.1's final top gives these classes:

=================================== ====== ====== ======
Class                               Before  After Change
=================================== ====== ====== ======
within u_permission_cache            2,162    385 -1,777
fill update bus to the slices        1,179  1,369   +190
scan enable                          1,019  1,025     +6
high fan-out within one unit           933    825   -108
request ingest to the lanes            753    808    +55
dispatch launch to the slice queues    660    780   +120
within u_lane*                         605    704    +99
strip bus from slice 2                 212    624   +412
key fan-out to the lanes               409    477    +68
strip bus from slice 3                 333    461   +128
port buffers, west ports               387    457    +70
to or from the permission cache        412    304   -108
within u_fill_router                   365    409    +44
port buffers, scan ports               369    368     -1
port buffers, north ports              326    327     +1
strip bus from slice 0                 232    302    +70
within u_result_merge                  290     25   -265
to or from the event counters           85    270   +185
reset                                  263     80   -183
lane to dispatch                       171    232    +61
port nets                              212    176    -36
strip bus into slice 3                 195     92   -103
response path to the west port         129    157    +28
SRAM pins                              105     60    -45
strip bus from slice 1                  93     90     -3
within u_event_counters                 34     88    +54
within u_request_ingest                 81     19    -62
between other units                     59     72    +13
within u_response_queue                 33     13    -20
strip bus into slice 0                  15     21     +6
strip bus into slice 1                  18     19     +1
within u_key_control                    11     18     +7
strip bus into slice 2                  16     17     +1
within u_dispatch                       14      8     -6
within u_ring_registers                  1      1     +0
repair cells                        12,181 11,083 -1,098
hold, scan shift                     3,192  2,589   -603
hold, functional                     2,645  2,169   -476
=================================== ====== ====== ======

The request port's hold class is 747 buffers and the fill port's 688, so
the ports' minimum input delay of 0 still costs about 1,400 hold buffers
(section 3).

9 Sign-off and own checks
=========================

Slice. ``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran
from a clean clone of commit ``5a388ff`` (18:24 UTC). Its slice and A1 slice
layouts are byte for byte those of the working folder of
``area_recovery_1`` and of commit ``d134d7c``, since no later change touches
the slice. Its verdicts:

.. code-block:: text

   SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fhc_slice-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's figures: setup +46.4 ps, hold +8.5 ps, 63.20 mW. The same run's
top failed on the spare slew of section 7 and was stopped after that; its
A1 top's run was stopped before a verdict.

Top. In the working folder at commit ``d134d7c``,
``make signoff-fhc_top SIGNOFF_FLAGS="--record -j 9"`` (19:59 UTC, 33
minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 693 s
   PASS  slack        42 of 42 items passed, 696 s
   PASS  clocks       16 of 16 items passed, 1830 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2000 s
   SIGNOFF PASS fhc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.4 ps (``fill_valid`` into ``u_fill_router.data_q[78]``), hold
+11.2 ps (``u_permission_cache.s2_victim_q`` into ``victim_q[212]``),
hot-handle recovery 55 cycles (goal 93), 299.78 mW, die 102,072 um2, cell
area 10,909 um2. Mutants: 29 of 30 (96.7%) and 19 of 20 control (95%)
caught. The run notes that the survivors' equivalence proofs were not tried,
because their synthesis process was killed (exit -9) while the project's own
checks ran beside it; the mutant figures stand without that proof.

Own checks of the A0 top (``make fhc_top-checks``, before the item
``spare ties`` existed; it passes that item too): the floorplan check
passes every item (51.8%, 2.20:1, chains of at most 255, 89 spare clusters
with the farthest logic cell 17.7 um away, 2.19% spare share), SLVT share
7.6%, the reset X-check, scan shift through all 182 chains, and flat timing
across the hierarchy at every corner and mode:

.. code-block:: text

   flat_timing PASS: func slow: setup WNS 25.9 ps, TNS 0.0 ps, hold WNS 24.2 ps; clock insertion 420.9 ps (limit 595), skew 61.9 ps (limit 100) over 43897 sinks
   flat_timing PASS: func typical: setup WNS 130.1 ps, TNS 0.0 ps, hold WNS 15.7 ps
   flat_timing PASS: func fast: setup WNS 182.4 ps, TNS 0.0 ps, hold WNS 8.5 ps
   flat_timing PASS: shift slow: setup WNS 554.2 ps, TNS 0.0 ps, hold WNS 24.2 ps
   flat_timing PASS: shift typical: setup WNS 673.0 ps, TNS 0.0 ps, hold WNS 15.7 ps
   flat_timing PASS: shift fast: setup WNS 735.9 ps, TNS 0.0 ps, hold WNS 8.5 ps

The final netlist of the A0 top is proved equivalent to its RTL
(``make equiv-final-fhc_top``, the slices as black boxes).

A1. The scripted A1 change ran on the new A0 top: 14 spare gates, two of
the 34 patch inputs read a repair copy, flow timing setup +19.6 ps and hold
+9.9 ps. ``make a1-checks`` passes: both A1 netlists are equivalent to the
A1 RTL, the slice's A0 netlist is proved different from it, and the top's
A0 netlists fail the A1 case at gate level (48 of 321 requests answered
wrong) while the A1 netlists pass it (0). ``make base_layers-fhc_top``
finds no difference below M1 between A0 and A1 (421,024 placed instances at
each). ``make a1-own-checks`` passes: scan shift, reset X-check and flat
timing of A1 at every corner and mode (FF hold +8.5 ps, SS setup
+24.9 ps), and the floorplan checks of both A1 layouts (before ``spare
ties``, which the A1 slice fails as the A0 slice does).

The A1 top's whole run, ``make signoff-fhc_top-a1 SIGNOFF_FLAGS="--record
-j 9"`` (20:38 UTC, 32 minutes), passes, the electrical check included,
where ``area_recovery_1``'s failed on the select gate's slew:

.. code-block:: text

   SIGNOFF PASS fhc_top-a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +18.2 ps, hold +11.2 ps, hot-handle recovery 95 cycles (goal 118),
299.79 mW; mutants 28 of 30 (93.3%) and 19 of 20 control (95%) caught.

10 Not done
===========

Release 1.2 is not cut. ``make signoff`` has not run from a clean checkout
of the final commit (the clean run at ``5a388ff`` was stopped once its top
failed), so ``signoff run --release`` and the three DRC draws of each level
have not run either. The handoff sets of ``make signoff`` were not built
again.
