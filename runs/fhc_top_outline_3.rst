.. ===========================================================================
   fhc_top_outline_3.rst
   Top repair cells by cause and the outline at 52%
   ===========================================================================

=================================================
fhc_top repair cells by cause and outline at 52%
=================================================

1 Cause
=======

Release 1.0's top places 67,482 cells from 47,331 synthesized, and its final
utilization is 49.7% against the target of 52%. Its die was set from the cell
area at RTL freeze, before stitching the chains by clock leaf freed 7,300 hold
buffers. The repair cells and hold buffers of that layout were classed by the
nets and units that they sit on (``scripts/repair_cells.py``, which traces
each inserted cell through buffers and inverters to the original driver and
the real loads). The largest classes are listed below, with the routed length
and fan-out of the original nets (medians).

=================================== ====== ===== ========== =======
Class                               Cells  Nets  Length um  Fan-out
=================================== ====== ===== ========== =======
Fill update bus to the slices       1,709  195   512        8
Within the permission cache         1,147  561   53         2
Dispatch launch to the slice queues 1,044  171   376        9
High fan-out within one unit        952    154   249        66
Scan enable                         818    2     9,530      8,863
Request ingest to the lanes         775    263   176        18
Strip buses from slices 0 to 3      1,514  763   99 to 152  1 to 2
=================================== ====== ===== ========== =======

The layout's global-route stage had added 5,810 buffers in 5,559 nets, and
its log gave the reason as 5,240 nets into or over the slices that "need
sharper edges". That repair guards against crosstalk on wires over hardened
blocks, and no limit of the specification or the sign-off asks for it. It is
turned off in the layout tool's settings for the top, which the floorplan
stage writes into the database (the top's settings file under ``tools/``).

The worst paths after the first cut of the strip were the fill update bus
into slice 0 (-73 ps at global route). The fill router's registers drive the
update ports of all four slices, whose pins lie 111 um apart from x = 55 um,
and the fill ports had been spread over the north edge from x = 39 to 378 um,
which spread the router's registers with them. The fill ports are now held
over the middle of the slice row (x = 132 to 312 um), so that the bus reaches
both end slices in half its length.

2 Attempts
==========

Each attempt was run from the release 1.0 flow through global route on the
same slice views, with eight threads. The figures are the flow's own reports
at detailed placement (3_4) and global route (5_1, SS setup after the second
repair pass). Excess counts the gcell edges' tracks over the capacity less
the router's 25% adjustment, which the router accepts while free tracks
remain. The congestion maps are in ``fhc_top_outline_3_congestion.txt``.

=========== ======= ================================== ======= ======= ====== ==========================
Attempt     Rows    Change                             WNS 3_4 WNS 5_1 Excess Result
=========== ======= ================================== ======= ======= ====== ==========================
base        811     release 1.0                        +51.2   +0.1    1,912  49.7% final
a           811     no crosstalk cures                 +58.0   +22.9   751    47.9% final, kept
b           796     strip cut to 42.9 um               +21.4   -73.0   3,634  stopped: fill bus
c           796     b, fill router region, fill ports  -850.1  none    56,620 stopped: routing failed
d           796     b, fill ports over the middle      +20.4   +10.1   9,371  52.7% final
e           798     d at the die of 52%                -2.2    +20.3   9,868  52.3% final, taken
f           798     e, miss ports over the middle too  -15.3   -46.8   2,521  stopped: notice queue
=========== ======= ================================== ======= ======= ====== ==========================

Attempt c held the fill router's registers to a region over the middle of
the strip. The placer set them west of the region's edge, the other units
moved into the SRAM column and the channel west of slice 1 needed 4,146
tracks against 3,490, so global routing stopped. Attempt f drew the
permission cache's notice queue towards the middle, 400 um from the cache,
and its path from the cache's S3 register missed by 47 ps. Attempts b, c and
f were judged at global route and not routed.

Attempt e is routed with no router fault. Its congestion is higher than
release 1.0's, in the strip between x = 200 and 360 um. After its first global
route 8,905 gcell edges exceed the adjusted capacity by 9,312 tracks, all with
free tracks, and the tightest area is 113% of what detailed routing can fill,
with 1.7% of the die above 100% (release 1.0: 1,762 edges, 1,764 tracks, 110%
and 0.4%).

3 Outline
=========

The new die follows from the final cell area of attempt d, 11,592 um2 as the
floorplan check measures it. At 52% that area needs 22,292 um2 of free core.
Each row of the core frees 127.3 um2 (471.582 x 0.27 um), and the 811-row core
had 23,907 um2, so 12.7 rows must go, and 13 are cut. The core is 8733 sites
by 798 rows (471.582 x 215.46 um), the strip 43.4 um deep, and the die
473.742 x 217.62 um (103,096 um2, aspect 2.18:1), within the locked goal of
104,800 um2. The final layout of attempt e measures 52.3%.

4 Figures
=========

The final layouts of release 1.0 and attempt e are compared below. Repair
cells and hold buffers are from ``scripts/repair_cells.py``, timing from the
flow's final reports (extracted, SS setup and FF hold) and the sign-off
command's slack check (``--only slack``).

=============================== ============ ============
Figure                          Release 1.0  Attempt e
=============================== ============ ============
Die (um)                        473.7x221.1  473.7x217.6
Utilization, final              49.7%        52.3%
Repair and port buffers         13,339       12,181
Hold buffers, scan shift        2,435        3,192
Hold buffers, functional        2,415        2,645
Setup at SS, flow (ps)          +12.6        +27.8
Hold at FF, flow (ps)           +7.5         +7.1
Setup, sign-off slack (ps)      +18.5        +37.3
Hold, sign-off slack (ps)       +7.2         +7.0
=============================== ============ ============

Without the crosstalk cures the 811-row layout had 11,009 repair cells
(-2,330) and 1,848 functional hold buffers (-567). Cutting the strip to the
die of 52% gave back about half of that saving. The permission cache's own
class grew from 1,147 to 2,162 cells, because its miss notice queue (384
flops) stands at the east end of the strip, beside the event counters and
the ring registers, 400 um from the cache's S3 register. The fill update bus
fell from 1,709 to 1,179 cells, the dispatch launch buses from 1,044 to 660
and the strip buses from the end slices from 1,071 to 565.

The size report of ``scripts/repair_cells.py --compare`` gives every class of
release 1.0's final top (before) and of the taken layout (after) in the
following table.

=================================== ====== ====== ======
Class                               Before  After Change
=================================== ====== ====== ======
within u_permission_cache            1,147  2,162 +1,015
fill update bus to the slices        1,709  1,179   -530
dispatch launch to the slice queues  1,044    660   -384
scan enable                            818  1,019   +201
high fan-out within one unit           952    933    -19
request ingest to the lanes            775    753    -22
within u_lane*                         712    605   -107
strip bus from slice 0                 563    232   -331
to or from the permission cache        560    412   -148
port nets                              541    212   -329
strip bus from slice 3                 508    333   -175
key fan-out to the lanes               427    409    -18
within u_result_merge                  406    290   -116
port buffers, west ports               220    387   +167
port buffers, scan ports               369    369     +0
within u_fill_router                   303    365    +62
port buffers, north ports              289    326    +37
SRAM pins                              271    105   -166
reset                                  112    263   +151
strip bus into slice 0                 238     15   -223
lane to dispatch                       236    171    -65
strip bus from slice 1                 223     93   -130
strip bus from slice 2                 220    212     -8
strip bus into slice 3                  86    195   +109
response path to the west port         169    129    -40
to or from the event counters          153     85    -68
between other units                     84     59    -25
within u_request_ingest                 49     81    +32
within u_event_counters                 53     34    -19
within u_response_queue                 13     33    +20
strip bus into slice 1                  30     18    -12
strip bus into slice 2                  27     16    -11
within u_dispatch                       23     14     -9
within u_key_control                     9     11     +2
within u_ring_registers                  0      1     +1
repair cells                        13,339 12,181 -1,158
hold, scan shift                     2,435  3,192   +757
hold, functional                     2,415  2,645   +230
=================================== ====== ====== ======


5 Hold buffers
==============

Most functional hold buffers are not set by the tree. The largest groups sit
behind the request and fill input ports (852 and 655 in attempt d), whose
minimum input delay is 0 against registers whose clock arrives with the
tree's insertion: the port budget sets them, and the constraints are not
changed here. Inside each hash lane the launch and capture clock paths part
five to six cells below the clock port (of eleven), because the lane's slot
clock gates hang on different branches. The skew there is under 7 ps, but the
unshared cells carry the 5% early and late derate, which the hold check does
not give back. The lane's registers span most of the strip (x = 110 to
420 um in release 1.0), so no branch of the tree can serve a whole lane
without a placement that keeps each lane together, and the region of attempt
c showed that a region fails in this placer. Lane to dispatch paths part at
the first level, with the capture 5 to 10 ps late. No change of the tree was
made for them.

Scan shift buffers rose from 2,435 to 3,192 because the denser strip puts
more chain hops across leaf nets. Two faults of the clock tree stage's
re-stitch were found on the way: it followed at most six repeaters from a
flop to the next scan input, and it did not take the clock inverters that
repair had used as repeaters. Both stopped the stage on attempt b and d's
layouts with "scan chain ... reaches no scan output", and both are fixed.

6 Not done
==========

* The permission cache's notice queue was not drawn back to the cache, since
  moving the miss ports failed (attempt f).
* The request and fill port hold buffers stay, since they follow from the
  ports' minimum input delay of 0.
* The lanes' clock parting is not fixed in the tree.
