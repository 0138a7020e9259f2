.. ===========================================================================
   area_recovery_3.rst
   Slice spare ties, the slice's clock tree and hold padding at the top
   ===========================================================================

================================================
Area recovery, spare ties and routed hold repair
================================================

1 Starting point
================

The layouts of ``area_recovery_2.rst`` (commit ``d134d7c``) left the slice
failing the floorplan check's item ``spare ties``: its spare clusters 15 and
19 stood parted over SRAMs, 38.3 and 38.5 um from their tie cells. Every
trial below ran with eight threads or fewer in a build folder of its own,
from committed or trial settings as stated, and was judged by the flow's
final timing, the clock report, the size report (``make size``), a sign-off
run with ``--only slack,electrical`` of the top and flat timing of the block
(``make fhc_top-flat_timing``) on that run's extraction and on the slice's
sign-off extraction of the same slice layout.

2 The slice's SRAMs as a spare keep-out (not kept)
===================================================

Commit ``8335914`` listed the slice's SRAMs in ``spare_macro_keepout``, so
that six cluster centres that global placement left over the middle SRAM
columns moved beside them. The slice then passed ``spare ties`` (4.7 um) and
its own checks, and its sign-off run ended ``SIGNOFF PASS fhc_slice`` (28
passed, clean clone of that commit). But the moved clusters perturbed the
placement, and the slice's clock tree came out one level deeper (path depth
7 to 7 against 6 to 7). The tree step's latency rose from 239.9 to 258.2 ps
to 256.8 to 276.9 ps, and the final mean register arrival at SS from 237.2
to 252.5 ps (``6_final_clock.rpt``).

The top is synthesized against the slice's views, so its netlist changed too
(42,563 cells against 42,695), and its tree, which balances the slices'
clock pins by their views' insertion delay, came out later: the top's flops
arrived at SS at 436.6 ps on the mean (370.2 before), while a slice's flops
arrived at about 145.8 + 252.5 = 398 ps. Flat timing of the block then
failed at FF:

===================================== ======= ========= ========== ==========
Top on the keep-out slice             Hold    Sign-off  Flat hold  Flat skew
                                      buffers hold FF   FF         (limit 100)
===================================== ======= ========= ========== ==========
default hold repair, margin 6 ps      5,911   +12.3 ps  -2.0 ps    94.8 ps
ends that miss only, margin 10 ps     not     +4.5 ps   -7.0 ps    94.6 ps
(section 4)                           counted
===================================== ======= ========= ========== ==========

The worst flat paths are the north port's ``fill_key`` bits into
``u_fill_router.key_q``: the ports' budgets count from the register nearest
the mean arrival of all the block's registers, which the early slices pull
forward, so port paths read some 12 to 17 ps worse flat than in the top's
own timing. The keep-out and the reordering of cluster sites that went with
it were taken back (commit ``e903421``). The stopped clean-checkout run of
``8335914`` (slice PASS, top not run to a verdict) is not a release run.

3 A tie cell for each parted part of a cluster
==============================================

Instead, after legalization, the detailed placement stage finds the spares
that stand out of reach of their cluster's tie cell, gives each such group
a tie cell of its own (``spare_N_tie_K`` on ``spare_N_low_K``) amid them,
and legalizes it with every other cell held where it stands. In the slice,
cluster 15 gets one for one spare and cluster 19 for two; the top has no
parted cluster. The slice's tree step is then that of ``d134d7c`` (latency
239.9 to 258.2 ps, depth 6 to 7), its final mean register arrival at SS is
237.8 ps, and ``spare ties`` passes at 6.0 um. The floorplan check now finds
each spare's tie cell through the nets, counts spares that a metal change
has taken (on nets of their own) as in use, and fails a spare on no net; its
bad case fails on a spare 40.1 um from its tie cell and on an untied one.

The slice's timing views still differ from those of ``d134d7c`` in the
routed delays, so the top was synthesized again (42,609 cells). Its flops
arrive at SS at 398.4 ps on the mean and the slices' at about
145.6 + 237.8 = 383 ps, and flat timing passes (below).

4 Hold repair on the routed layout: padding
===========================================

On the keep-out trial's routed top, the hold repair of stage ``5_3_hold``
found 88 ends short of its 6 ps margin at FF (worst -7.6 ps) and added
3,207 buffers; its progress table showed hold at +5.4 ps after 311 of them,
and the rest went to ends that already met the margin. The layout tool pads
such ends by default, and has an option of its own to mend only the ends
that miss the margin (``tools/README.rst``). The same routed database,
repaired at several margins (two threads each, one session a margin):

============================== ======== ========== ===========
Hold repair on the routed top  Buffers  Hold FF    Setup SS
============================== ======== ========== ===========
default, margin 6 ps            3,207   +12.5 ps   +15.5 ps
ends that miss, margin 6 ps        86   +6.1 ps    +15.5 ps
ends that miss, margin 8 ps       165   +8.1 ps    +15.5 ps
ends that miss, margin 10 ps      324   +10.1 ps   +11.6 ps
ends that miss, margin 12 ps      618   +12.1 ps   +9.9 ps
============================== ======== ========== ===========

At a margin of 6 ps the sign-off command read hold at FF 5.8 ps below the
flow's (+0.3 ps, on paths from slice 1 into the fill router's miss arbiter),
so the margin had to rise. On the layout of section 3 (taken slice):

============================= ======= ========= ========= ========= ========= ========== =========
Routed hold repair of the top Buffers Flow      Flow      Sign-off  Sign-off  Flat hold  Flat skew
                                      setup     hold FF   setup     hold FF   FF
============================= ======= ========= ========= ========= ========= ========== =========
default, margin 6 ps            3,143 +11.5 ps  +7.3 ps   +12.7 ps  +2.8 ps   +0.8 ps    69.1 ps
ends that miss, margin 10 ps      212 +10.8 ps  +9.9 ps   +12.1 ps  +3.7 ps   +0.3 ps    69.0 ps
ends that miss, margin 13 ps      772 +9.5 ps   +13.0 ps  +13.1 ps  +3.7 ps   +1.5 ps    69.0 ps
============================= ======= ========= ========= ========= ========= ========== =========

The top takes the last (commits ``96495d5`` and ``0b80e9c``): sign-off's
worst hold at FF is the same at 10 and 13 ps, on paths that the flow's
margin does not reach, but flat timing of the request port's paths gains
1.2 ps. The repairs before routing keep the tool's padding, since it
stands in for the wires still to come.

5 Final layouts
===============

Working folder at commit ``e932be7`` (the layouts of ``0b80e9c``; later
commits change checks and documents only), five threads:

================================ ============ ============ ============
Figure                           Release 1.1  ``d134d7c``  ``e932be7``
================================ ============ ============ ============
Top, synthesized cells           47,331       42,695       42,609
Top, placed cells                66,445       60,242       58,898
Top, hold buffers                5,837        4,758        3,889
Top, hold: scan shift            3,192        2,589        1,933
Top, hold: functional            2,645        2,169        1,956
Top, repair cells by class       12,181       11,083       10,726
Slice, placed cells              25,463       24,743       24,735
Slice, hold buffers              1,382        1,490        1,494
Block, placed cells              168,297      159,214      157,838
================================ ============ ============ ============

The flow's final timing: top setup +9.5 ps, hold +13.0 ps at FF; slice
setup +58.4 ps, hold +8.3 ps. The routed hold repair added 772 buffers and
routed 1,618 nets again with no fault. The request and fill ports' hold
classes are 473 and 687 buffers (``scripts/repair_cells.py``). The classes
against release 1.1's final top, from ``scripts/repair_cells.py --compare``:

=================================== ====== ====== ======
Class                               Before  After Change
=================================== ====== ====== ======
within u_permission_cache            2,162    402 -1,760
fill update bus to the slices        1,179  1,184     +5
scan enable                          1,019    945    -74
high fan-out within one unit           933    944    +11
request ingest to the lanes            753    872   +119
dispatch launch to the slice queues    660    848   +188
within u_lane*                         605    780   +175
strip bus from slice 2                 212    561   +349
port buffers, west ports               387    454    +67
to or from the permission cache        412    249   -163
key fan-out to the lanes               409    409     +0
port buffers, scan ports               369    368     -1
within u_fill_router                   365    259   -106
strip bus from slice 3                 333    364    +31
port buffers, north ports              326    325     -1
strip bus from slice 0                 232    293    +61
within u_result_merge                  290     13   -277
to or from the event counters           85    276   +191
reset                                  263     61   -202
port nets                              212    217     +5
lane to dispatch                       171    207    +36
strip bus into slice 3                 195     29   -166
response path to the west port         129    159    +30
within u_event_counters                 34    134   +100
between other units                     59    107    +48
SRAM pins                              105     50    -55
strip bus from slice 1                  93     75    -18
within u_request_ingest                 81     17    -64
within u_ring_registers                  1     42    +41
within u_response_queue                 33     15    -18
strip bus into slice 1                  18     20     +2
strip bus into slice 2                  16     16     +0
strip bus into slice 0                  15     13     -2
within u_dispatch                       14      8     -6
within u_key_control                    11     10     -1
repair cells                        12,181 10,726 -1,455
hold, scan shift                     3,192  1,933 -1,259
hold, functional                     2,645  1,956   -689
=================================== ====== ====== ======

6 Weaknesses
============

- The top is synthesized against the slice's timing views, and the top's
  clock tree follows the slice's insertion delay, so a small change in the
  slice moves the whole top: here 33 to 67 ps of top flop latency and some
  130 synthesized cells. A slice change has to be judged by flat timing of
  the block, not by the slice alone.
- Flat timing at FF holds with 1.5 ps in the trial of section 4; port paths
  read worse flat than in the top's own timing, since the port budgets count
  from the mean of all the block's registers.
- The sign-off command's worst hold at FF (+3.7 ps, slice 1 into the fill
  router) lies below the flow's margin by about 9 ps on paths that the flow
  reads above 13 ps; the flow does not see these.
