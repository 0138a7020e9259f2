..
   ===========================================================================
   specification.rst
   Design specification of Nules-FHC
   ===========================================================================

==============================
Nules-FHC design specification
==============================

1 Design
========

Nules-FHC is the file-handle lookup and export-permission cache of the
file-serving DPU, built in ASAP7 for a core clock of 1.125 GHz. The protocol
engine sends NFS requests on the west edge. Four hash lanes compute a keyed
SipHash-1-3 fingerprint of each handle, one half-round per cycle. Fingerprint
bits 1:0 pick one of four identical slices, each a 4-way, 256-set handle cache
with a miss tracker. The handle's export index and the request's client ID then
look up a 2-way permission cache at the top, which applies the flavor and
operation checks, root squash and all-squash. Responses leave on the west edge
in any order. Firmware fills and invalidates both caches over the north edge
and loads the hash key over the 100 MHz register ring.

Ports, registers and the behaviour seen at them are given in the interface
datasheet (``interface.rst``). This document gives the structure behind them,
its floorplan and clocking, and the derivation of the main sizes and margins.

The block has two levels, listed in the following table.

=============== ====== ================================= =========================
Level           Copies SRAMs                             Contents
=============== ====== ================================= =========================
``fhc_slice``   4      4 x 256x64 tag, 4 x 256x128 data  handle cache, tracker
``fhc_top``     1      4 x 256x64 permission             lanes, dispatch, permission
                                                         cache, ports, ring
=============== ====== ================================= =========================

2 Data flow
===========

2.1 Top
-------

Requests flow from west to east along the top strip and responses flow back.
The units of the top are listed in the following table.

========================== ===================================================
Unit                       Function
========================== ===================================================
``fhc_request_ingest``     beat capture, header checks, lane assignment
``fhc_hash_lane`` (x4)     SipHash-1-3, one half-round a cycle, handle buffer
``fhc_dispatch``           per-slice lookup queues and transport
``fhc_result_merge``       registered merge of the four slice result ports
``fhc_permission_cache``   2-way permission cache, checks and squash
``fhc_response_queue``     west response queue
``fhc_fill_router``        command decode and order, miss notice arbiter
``fhc_key_control``        core side of the key crossing, key change
``fhc_ring_registers``     ring-domain registers, key and counter crossings
``fhc_event_counters``     ECC and notice counters
========================== ===================================================

A lane holds the SipHash state v0 to v3 in 256 flops and does one half-round
per cycle. A handle of ``L`` bytes has ``floor(L/8) + 1`` message words, each
taking one SipRound of two half-rounds, and finalization takes three SipRounds,
so a lookup takes ``2 (floor(L/8) + 1) + 6`` cycles: 16 at 32 bytes and 40 at
128 bytes. With four lanes the block sustains one lookup per 4 cycles at 32
bytes and one per 10 cycles at 128 bytes, which are exactly the required rates.
A lane therefore starts its next lookup in the cycle after the last
finalization half-round of the previous one, and its buffer holds the next
request's first words before the current hash ends. The message XORs, the key
initialisation and the finalization constant are folded into the half-round's
input multiplexers, and the output XOR into the fingerprint register, so the
64-bit add loop stays one cycle.

2.2 Slice
---------

Lookups, fills and invalidates of a slice pass one in-order pipeline, so
program order decides every race on one fingerprint. The stages are listed in
the following table.

===== ===== ==============================================================
Stage Edge  Work
===== ===== ==============================================================
S0    E0    lookup or update captured at the slice port
S1    E1    set index clocked into the four tag SRAMs
S2    E2    raw tag words and their syndromes registered
S3    E3    correction, 54-bit compare, hit way's data SRAM enabled, PLRU,
            tracker matched, allocated and released
S4    E4    data word and its syndrome registered
S5    E5    correction, result queued
Out   E6    result valid at the slice port
===== ===== ==============================================================

A hit therefore takes 6 cycles from port to port, within the limit of 7. The
tag words are registered before they are corrected and compared, so no path
runs from one macro to another in one cycle. Updates write the tag and data
SRAMs at E3. The two cycles after an update carry no operation, because the
next operation would otherwise read the set before the write (one slot later)
or collide with it on the single port (two slots later).

The miss tracker is matched, allocated and released in S3 against its live
entries, so an operation one slot behind sees the change of the one ahead. The
free count is a register, net of the lookups accepted and not yet past S3, and
``lookup_ready`` is that register compared with the threshold (0 in A0, 2 in
A1) and ANDed with the registered result-space flag. A miss or a hold takes
the lowest-numbered free entry, and an A1 lookup is accepted only with at
least three entries free, so on A1 only holds reach entries 14 and 15.

2.3 Flow control
----------------

No combinational ready crosses the top. Each slice port is a valid/ready
exchange with ready taken from a register, and the transport along the strip
is registered at both ends with skid space for what is in flight. The slice and
permission pipelines never stall: each admits a lookup only while the queue
behind it has room for every lookup inside.

3 Memories
==========

Every SRAM is an ASAP7 fakeram macro behind a wrapper, listed in the following
table. Each word is under SEC-DED (extended Hamming, all-zero words valid).

================ =================== ===== =============================================
Use              Macro               Count Word
================ =================== ===== =============================================
Slice tag        ``fakeram_256x64``  16    tag 54, valid 1, check 7, spare 2
Slice data       ``fakeram_256x128`` 16    inode 64, export 16, extent 32, flags 8, check 8
Permission entry ``fakeram_256x64``  4     two ways of 128 bits: key 32, valid 1, flavor mask
                                           8, squash 2, op mask 8, anonymous uid 32,
                                           anonymous gid 32, check 8
================ =================== ===== =============================================

The macros have typical timing only (218 ps clock to output, 50 ps setup and
hold), so they are derated by 10% and every figure that rests on them is an
estimate. The kit's simulation model ORs writes and returns X when not enabled,
so the project keeps its own model with error injection for the testbenches.

4 Clocks, resets and modes
==========================

The clocks are listed in the following table.

============ ========== ============================================================
Clock        Period     Use
============ ========== ============================================================
``clk``      0.888 ns   core: lanes, slices, permission cache, west and north ports
``ring_clk`` 10 ns      ring registers, asynchronous to ``clk``
============ ========== ============================================================

The key crosses from the ring domain to the core by two four-phase request and
acknowledge handshakes with the committed key held stable (interface section
7.2). The ECC counters cross the other way by a toggle handshake with the
counter snapshot held stable. Every handshake signal passes a two-flop
``fhc_synchronizer``, and the held words are sampled only while the
synchronised handshake says that they are stable. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

Each reset passes an ``fhc_reset_synchronizer`` in its own domain, which asserts
asynchronously and releases through two flops. The core reset reaches the
slices as a registered, synchronous ``rst_n``, so every flop of the block but
the six reset synchroniser flops has a synchronous reset and can be a scan flop.

The ring side starts every toggle of the counter exchange, so the whole
exchange follows the ring reset. A third reset synchroniser brings
``ring_rst_n`` to ``clk``, and it alone resets the core side of the exchange
(its request synchroniser and acknowledge). The core reset leaves that state
alone and only holds off captures, so a toggle that stands when it ends is
answered with a snapshot of the cleared counts. The key handshakes are
four-phase and their idle level is the reset level, so each side keeps its own
reset under the rules of interface section 7.2.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns, ``scan_en`` and ``test_mode`` are 1 and every clock gate is open. Chains
hold at most 256 flops of one clock domain each.

5 Sizes
=======

5.1 Cell counts
---------------

The tracker depth is the sizing parameter of the slice (accepted range 4 to 16).
It was set at the first synthesis to the value that brings the slice nearest
its estimate of 26,000 cells. The synthesized counts are listed in the following
table (slow corner, before scan and layout).

=============== ============= ===================== ========================
Tracker depth   Slice cells   Slice registers       Note
=============== ============= ===================== ========================
8               17,384        5,591
12              19,016        6,283
16              20,692        6,976                 chosen
=============== ============= ===================== ========================

No depth in range reaches 26,000, so the planned slice size is corrected to
about 21,000 synthesized cells and the function is kept. With the result
queue cut to seven entries (section 5.5) and the synthesis mapping of
release 1.2 the slice synthesizes to 19,656 cells and 6,584 registers at
the chosen depth of 16. The top synthesizes to
about 47,500 cells with the slices as instances, of which the four hash lanes
are about 23,000 and the rest mostly the queues at both ends of the strip. Its
planned size of 18,000 is corrected accordingly: the lanes' state and handle
buffers alone hold 5,400 flops. The slice lies well within its ceiling of 52,000 cells. The top exceeds its
ceiling of 36,000 cells and stays within the 1.5 times that the sign-off size
check allows a synthesized netlist. Three recovery changes of release 1.2
(section 5.7) bring the top from 47,331 to 42,695 synthesized cells, and
42,609 against release 1.2's slice views, so its planned size is corrected
to about 43,000. The counter exchange's reset synchroniser of release 1.3
leaves 42,551. What remains above the ceiling is
mostly the four hash lanes (about 20,000 cells with their 8,244 registers of
handle buffer, state and result slots, which the lookup rate needs). The whole block synthesizes to 121,175
cells (release 1.1: 128,851). Its estimate of about 122,000 is of placed cells, which section 5.4
compares with the final layouts.

5.2 Throughput and latency
--------------------------

The lane count and the half-round rate set the throughput (section 2.1): four
lanes at ``2 (floor(L/8) + 1) + 6`` cycles a lookup give 4 cycles at 32 bytes
and 10 at 128 bytes, with no cycle to spare, so every lane must start its next
lookup without a gap. The slice pipeline sets the hit latency at 6 cycles
against the limit of 7.

5.3 Timing budget
-----------------

At the slow corner (SS, 0.63 V, 100 C) a period of 888 ps leaves about 800 ps of
logic after 27 ps of setup uncertainty, the flop's setup time and the 5% late
derate. Paths through an SRAM lose a further 10% of its 218 ps clock-to-output
and 55 ps of setup. The paths that set the structure are listed in the
following table.

========================================== ========== ===========================================
Path                                       Budget     Structure
========================================== ========== ===========================================
Half-round: operand, 64-bit add, XOR       800 ps     operands registered, adder alone on the loop
Tag SRAM to syndrome register (S2)         560 ps     raw words and syndromes registered
Correction, compare, data SRAM enable (S3) 745 ps     compare on corrected words, enable from S3
Data SRAM to syndrome register (S4)        560 ps     syndrome only
Fill check bits                            800 ps     encoded in S2, written in S3
West input to first register               500 ps     355 ps budget, registered at the edge
Slice port                                 610 ps     250 ps budget each way inside the slice
========================================== ========== ===========================================

5.4 Placed cells
----------------

Placed cells are the instances of a final layout other than fill, tap and decap
cells and macros. Taps are counted apart. The counts of sections 5.4 to 5.6 are
those of each level's size reports (``make size-fhc_slice`` and
``make size-fhc_top``) on the final layouts, which are listed in the following
table.

=============== ========= ============ ======== ======= ============ ============
Level           Instances Synthesized  Placed   Taps    Placed, all  Release 1.1
=============== ========= ============ ======== ======= ============ ============
``fhc_slice``   4         19,656       24,735   2,492   98,940       101,852
``fhc_top``     1         42,551       57,909   2,969   57,909       66,445
Block                     121,175               12,937  156,849      168,297
=============== ========= ============ ======== ======= ============ ============

The block places 156,849 cells, 129% of the estimate of 122,000 (release
1.1: 168,297, 138%). Synthesis alone is 0.7% under the estimate, and layout
adds 35,674 cells, of which hold repair adds 9,502 and setup, slew and load
repair 17,467. The slice's figures are those of the layouts of
``runs/area_recovery_3.rst``, section 5, and the top's those of its layout
of release 1.3 (``runs/release_6.rst``). The origin of each level's placed
cells is given in the following table. Repair names its cells by kind, and
the cells kept from synthesis keep their names.

=============================== ========= ========= ========= =========
Origin                          Slice 1.1 Slice     Top 1.1   Top
=============================== ========= ========= ========= =========
Synthesis                       19,960    19,351    45,565    41,754
Hold repair                     1,382     1,494     5,837     3,526
Setup, slew and load repair     2,336     2,115     11,099    9,007
Port buffers                    716       707       1,082     1,148
Clock tree                      488       506       1,276     940
Spares                          567       549       1,572     1,512
Tie cells                       14        13        14        22
Total                           25,463    24,735    66,445    57,909
=============================== ========= ========= ========= =========

The top's repair cells and hold buffers are classed by the nets and units
that they sit on, each inserted cell traced through buffers and inverters to
its original driver and real loads (``scripts/repair_cells.py``). The largest
classes of release 1.1's top (before) and of release 1.2's (after) are listed
in the following table; ``runs/area_recovery_3.rst`` gives every class.

=================================== ====== ====== ======
Class                               Before After  Change
=================================== ====== ====== ======
Within the permission cache         2,162  402    -1,760
Fill update bus to the slices       1,179  1,184  +5
Scan enable                         1,019  945    -74
High fan-out within one unit        933    944    +11
Request ingest to the lanes         753    872    +119
Dispatch launch to the slice queues 660    848    +188
Within the hash lanes               605    780    +175
Strip bus from slice 2              212    561    +349
Within the result merge             290    13     -277
Reset                               263    61     -202
Repair cells, all                   12,181 10,726 -1,455
Hold buffers, scan shift            3,192  1,933  -1,259
Hold buffers, functional            2,645  1,956  -689
=================================== ====== ====== ======

The permission cache's own class fell most: its notice-queue keys, key rows
and stage registers load through clock gates, and the miss notice queue now
stands beside the cache (x = 90 to 98 um) instead of 400 um from it. Most
functional hold buffers sit behind the request and fill ports (473 and 687),
whose minimum input delay of 0 meets registers clocked with the tree's
insertion. Clocking those registers from an early branch was tried and not
taken: the window that sign-off keeps port registers in around the mean
arrival, 5% of the period, bounds the move to about one buffer, and that
gave more hold buffers than it took away. Inside each hash lane the launch
and capture clock paths part several cells below the clock port, since the
lane's registers span most of the strip; placement regions that would keep
a lane together close their boxes to every other unit, and were not taken
(``runs/area_recovery_2.rst``). The top repairs hold before the tree's
routes exist and, on extracted wires, after detailed routing, and no longer
on the global routes, whose estimate of the clock nets' delay added hold
buffers that the routed layout did not need. The repair after routing mends
only the ends short of its margin of 13 ps: by default the layout tool also
padded ends that met the margin, 3,143 buffers at a margin of 6 ps against
772 now (``runs/area_recovery_3.rst``, section 4).

5.5 Registers and queues
------------------------

The top's 17,946 synthesized registers are listed by unit in the following
table. The slice's 6,811 are 2,960 in the tracker, 1,818 in the result queue,
779 in the PLRU state and 1,254 in the pipeline and ports.

================================= =========
Unit                              Registers
================================= =========
``u_lane0`` to ``u_lane3``        8,244
``u_permission_cache``            2,742
``u_response_queue``              1,860
``u_dispatch``                    1,549
``u_result_merge``                1,377
``u_request_ingest``              563
``u_fill_router``                 558
``u_ring_registers``              419
``u_event_counters``              246
Slice chain stages and flags      242
``u_key_control``                 142
``u_core_reset_synchronizer``     2
``u_exchange_reset_synchronizer`` 2
Total                             17,946
================================= =========

A queue whose entry is freed ``L`` cycles after it is taken sustains one entry
every ``I`` cycles with ``ceil(L / I)`` entries. The block must sustain
``I = 4`` at 32-byte handles and 10 at 128 bytes, and fingerprint bits 1:0 may
send every lookup to one slice, so each slice's queues must carry the whole
rate. A lane starts a lookup every 16 cycles at 32 bytes. The loops below are
counted from the RTL with the west and fill ports ready. Each queue is listed
in the following table with its derived depth at 32 bytes, which also covers
128 bytes.

=========================== ======= ===== ====== ===== ===== ======= ===========
Queue                       Copies  Depth Bits   L     I     Derived Extra flops
=========================== ======= ===== ====== ===== ===== ======= ===========
Lane request slots          4       2     167    18    16    2       0
Dispatch queue              4       2     167    5     4     2       0
Slice result queue          4       7     226    7     1     7       0
Merge node                  3       2     226    2     1     2       0
Response queue              1       8     203    7     8/7   8       0
Permission notice queue     1       8     32     \-    \-    stated  0
Slice tracker               4       16    167    \-    \-    \-      \-
=========================== ======= ===== ====== ===== ===== ======= ===========

The loops are as follows. A lane slot is held from the start of a hash until
dispatch takes its fingerprint, 16 cycles of hashing and two of the pick. A
dispatch credit returns five cycles after the lane is picked. A slice result-
queue claim is taken when the lookup is accepted in cycle 0 and freed when its
result leaves in cycle 6, and ``lookup_ready`` follows from a register. A merge
node readies an input a cycle ahead, only while it has room without a pop. The
permission cache counts seven places as owed to the response queue: the lookup
taken, S0 to S3, the response register and the push that the free count has not
yet seen. The notice queue's depth is stated in the interface datasheet,
section 6.3, and its drain is set by firmware.

Release 1.1 derived the result path's depths at the block's rate of one
lookup in four cycles (2, 1 and 2) and listed the extra 7,320 flops as area
to recover. The result path must also carry the rates that the interface
datasheet states for one slice and for the drain after a fill, which the
table above now uses. The slice port takes a lookup every cycle while its
results are taken (``I = 1``), and a claim lasts seven cycles, so the result
queue needs seven entries; with six the slice testbench sees
``lookup_ready`` fall with free entries in its ``tracker``, ``replace`` and
``latency`` cases. A merge node keeps one busy input at one result a cycle
only with two entries, because its ready is chosen a cycle ahead. With one,
the worst-case hot-handle recovery grows to 117 cycles on A0 (bound 93).
The response
queue's depth sets the permission cache's burst rate of seven lookups in
eight cycles (interface datasheet, section 5.8), since the cache admits a
lookup only while it owes fewer places than the queue's registered free
count. The queue therefore stays at eight entries, and the slice's result
queue is cut from eight to seven.

The depths were measured with the top testbench's ``workload`` run at both
handle sizes and its ``hot_handle`` run at both revisions. That run measures
the recovery twice, first with interleaved handles drawn at random (the
drawn case) and then with every interleaved lookup in the hot handle's slice
(the worst case of the bound, ``hot_handle_worst_recovery_cycles``), and it
fails when the worst case exceeds the bound. The chosen depths give 87 and
112 cycles in the worst case on A0 and A1, as eight entries do, against the
bounds of 93 and 118. The figures of each depth tried are listed in the
following table, from the simulator's ``hot_handle`` runs at seed 11.

============================== ======= ======= ======= ======= ==============
Result, merge, response depth  Drawn   Drawn   Worst   Worst   Slice bench
                               A0      A1      A0      A1
============================== ======= ======= ======= ======= ==============
8, 2, 8 (release 1.1)          81      100     87      112     passes
7, 2, 8 (taken)                81      100     87      112     passes
7, 2, 6                        81      100     87      112     passes
6, 2, 8                        81      100     87      112     fails
2, 2, 8                        84      106     108     130     fails
8, 1, 8                        101     113     117     129     passes
8, 2, 2                        153     172     163     181     passes
2, 1, 2 (derived at I = 4)     138     154     149     165     fails
============================== ======= ======= ======= ======= ==============

The tracker's 16 entries are the slice's sizing parameter (section 5.1) and are
stated in the interface datasheet. Lookups that hit hold an entry for about
4 cycles, from acceptance to S3, so at ``I = 4`` they need one entry, and three
with the A1 threshold of two. The other 13 park misses until firmware answers
them, which covers a fill turnaround of 52 cycles (46 ns) while every lookup of
one slice misses. No document bounds the fill turnaround, so this depth is not
derived and no recovery is claimed for it.

5.6 Hold buffers
----------------

Hold repair at FF with a 6 ps margin adds buffers named ``hold<N>``, of cells
``BUFx2`` to ``BUFx6f`` (the kit's ``HB`` delay cells have fractional drives,
which the flow keeps from the optimizer). Each buffer is classed by the
endpoints that it feeds, traced forward through buffers, and through logic
where a buffer feeds a gate. Scan shift is a scan flop's SI pin, a scan output,
or the D pin of a top stage flop on a slice chain. SRAM is any SRAM pin, slice
pin is any pin of a slice instance, and functional is a flop's D pin or an
output port. A buffer that feeds several classes counts in the first of that
order. The buffers of the final layouts are listed in the following table,
with those of the layouts before the chains were stitched by clock leaf and
those of releases 1.0 and 1.1.

=================== ============= ============= ============= ============= ============= ============= =============
Class               Slice, before Slice 1.1     Slice 1.2     Top, before   Top, 1.0      Top 1.1       Top 1.2
=================== ============= ============= ============= ============= ============= ============= =============
Scan shift          2,386         813           883           10,238        2,435         3,192         1,933
SRAM                67            140           237           192           179           18            11
Slice pin                                                     0             0             0             0
Functional          410           429           374           1,708         2,236         2,627         1,945
Total               2,863         1,382         1,494         12,138        4,850         5,837         3,889
Area (um2)          218.1         116.8         128.2         1,002.0       406.5         482.2         312.0
Buffers per flop    0.42          0.20          0.23          0.68          0.27          0.33          0.22
=================== ============= ============= ============= ============= ============= ============= =============

Release 1.2's figures are those of the layouts of ``runs/area_recovery_3.rst``.

Every chain link runs from a flop's QN straight to the next flop's SI with no
logic, so its data path is the clock-to-QN alone, 36 to 47 ps at FF. Neither
the distance between neighbours nor their skew decides which links need a
buffer. The depth at which the two flops' clock paths part does, because the
hold check applies the 5% early and late derate to both clock paths and gives
back only the part that they share: 20 to 21 ps on links within one leaf net
and 6 ps on links whose paths part five cells above the flops (ten slice links
timed at FF). Links within one leaf net keep 24 to 33 ps of slack unbuffered,
and a link across leaves needs about 14 ps more. The link counts of the layouts
stitched before the tree are listed in the following table.

=============================== ======= ======== ======= ========
Clock cells below the parting   Slice   Buffered Top     Buffered
=============================== ======= ======== ======= ========
0 (one leaf net)                1,335   1        5,335   0
1 to 2                          883     2        2,634   24
3 to 5                          4,514   2,199    6,669   3,191
6 or more                       0       0        3,008   2,613
=============================== ======= ======== ======= ========

The chains are stitched by location after global placement, before the tree
exists, and 80% of the slice's links and 70% of the top's then joined flops on
different leaf nets. After the tree the clock tree stage stitches each chain
again, with its flops and its two ends kept, leaf net by leaf net and nearest
first within each (``flow/4_1_cts.tcl``). The links across leaves fall from
5,434 to 978 in the slice and from 12,249 to 1,852 at the top, and the block's
scan shift buffers from 19,782 to 5,687. The SI check cannot be dropped from
functional repair instead, because the shift mode holds the same check at any
period.

5.7 Area and power recovery
---------------------------

Release 1.2 recovers area in three changes of different kinds, each judged
by the synthesized counts of both levels and by both testbenches. The
slice's result queue is cut from eight entries to seven (section 5.5). The
top's wide registers that load under a condition are held by kit clock gates
instead of multiplexers that feed each flop's own output back, where a group
of eight bits or more shares the condition and the enable carries no late
port input. Test mode and scan shift open every gate. Synthesis runs at high
effort with an area goal, which maps the same logic into fewer, larger cells
at slightly less area. The counts after each change are listed in the
following table.

========================================== ============ ============
Change                                     Slice cells  Top cells
========================================== ============ ============
Release 1.1                                20,380       47,331
Result queue of seven entries              19,998       47,359
Clock gates instead of hold multiplexers   19,998       44,912
High effort with an area goal              19,656       42,695
Same, against the release's slice views    19,656       42,609
========================================== ============ ============

The top is synthesized against the routed slice's timing views, so a new
slice layout changes its netlist a little: the release's views give 42,609
cells. The top stays above its ceiling of 36,000 cells. Of its 42,609 cells the
four hash lanes hold about 20,000, with 8,244 registers of handle buffer,
SipHash state and result slots that the lookup rate needs (section 5.2), and
17,944 registers in all leave about 24,700 cells of logic for the whole top.
The lanes' 16-to-1 read of the handle buffer (about 700 cells a lane) was
considered for a fourth change. A shifting buffer needs a load multiplexer on
each of its 1,024 bits and moves them every other cycle, so it was not
taken. The cells of each level by kind, before (release 1.1) and after, are
listed in the following table. A hold multiplexer drives a flop's D pin and
takes that flop's own output, and repair renames some of them in a final
netlist.

======================= ======== ======== ======== ======== ======== ======== ======== ========
Kind                    Slice    Slice    Top      Top      Slice    Slice    Top      Top
                        synth.   synth.   synth.   synth.   final    final    final    final
                        before   after    before   after    before   after    before   after
======================= ======== ======== ======== ======== ======== ======== ======== ========
Flops                   6,811    6,584    17,944   17,944   6,811    6,584    17,944   17,944
Hold multiplexers       1,026    1,028    2,678    879      1,019    1,023    1,719    743
Inverters on QN         2,603    2,375    4,660    3,681    2,340    2,168    4,050    3,010
Clock gates             24       23       77       106      24       23       77       106
Other logic             9,916    9,646    21,972   19,999   9,780    9,566    21,789   19,957
Clock tree                                                  488      506      1,276    975
Setup and limit repair                                      2,336    2,115    11,099   9,579
Hold buffers                                                1,382    1,494    5,837    3,889
Port buffers                                                716      707      1,082    1,147
Spares                                                      567      549      1,572    1,548
Total                   20,380   19,656   47,331   42,609   25,463   24,735   66,445   58,898
======================= ======== ======== ======== ======== ======== ======== ======== ========

Other logic includes the tie cells. The final columns "after" are release
1.2's layouts (``runs/area_recovery_3.rst``, section 5): the slice on its outline of release
1.1, which stays (section 6.1), and the top on its outline of 790 rows
(section 6.3), with hold repaired after detailed routing instead of on the
global routes, and there only at the ends short of its margin (section 5.4).
With four slices the block places 157,838 cells against 168,297 before and
the estimate of about 122,000. On release 1.1's
outline the netlist of 42,695 cells placed 58,617 cells with 3,177 hold
buffers (``runs/area_recovery_1.rst``) and failed flat timing at FF; on the
smaller core, with hold repaired on extracted wires at the ends short of
the margin, the release's netlist places 58,898 with 3,889 and passes it.

Power is taken from each level's sign-off run, with the activity of the
testbench's workload run that the run's activity step simulates, the SRAMs'
power as their models state, and each slice counted at its own run's figure
in the top. The power of release 1.1 (before) and of release 1.2's
sign-off runs (after: the release run of ``runs/release_4.rst``) is split by kind in the following table
(``make power-split-LEVEL``). The SRAM figures rest on the SRAMs'
typical-only models and are estimates.

================================= ======== ======== ======== ========
Kind, mW                          Slice    Slice    Top      Top
                                  before   after    before   after
================================= ======== ======== ======== ========
Clock tree buffers and gates      1.65     1.65     5.48     4.45
Registers                         3.50     3.49     11.94    10.39
SRAMs                             57.32    57.32    24.66    24.66
Slices                                              252.92   252.81
Logic                             0.40     0.41     5.13     4.61
Repair, hold and port buffers     0.37     0.34     3.11     3.08
Total                             63.23    63.20    303.23   299.99
================================= ======== ======== ======== ========

The top's own power, slices apart, falls from 50.31 to 47.18 mW (6%), mostly
in its registers and clock tree, whose gated groups no longer load every
cycle. The slice's power is set by its SRAMs and barely changes.

Release 1.1 (before) and release 1.2 (after) side by side, from the size
reports and sign-off runs named above and in ``runs/area_recovery_3.rst``:

================================= ================= ================= ================= =================
Figure                            Slice, before     Slice, after      Top, before       Top, after
================================= ================= ================= ================= =================
Synthesized cells                 20,380            19,656            47,331            42,609
Placed cells                      25,463            24,735            66,445            58,898
Setup, slew and load repair       2,336             2,115             11,099            9,579
Repair cells by class, all                                            12,181            10,726
Hold buffers                      1,382             1,494             5,837             3,889
Die (um)                          107.1 x 170.1     107.1 x 170.1     473.7 x 217.6     473.7 x 215.5
Die area (um2)                    18,224            18,224            103,096           102,072
Aspect                            1.59:1            1.59:1            2.18:1            2.20:1
Utilization, final                56.3%             54.7%             52.3%             51.7%
Power (mW), estimate              63.23             63.20             303.23            299.99
================================= ================= ================= ================= =================

The block's synthesized cells fall from 128,851 to 121,233 and its placed
cells from 168,297 to 157,838, against the estimate of about 122,000. The
power figures rest on the SRAMs' typical-only models and are estimates.

6 Floorplan
===========

6.1 Slice
---------

The slice is 105 x 168 um (1.6:1) with its port edge on the short north side
and its clock pin at the centre of that edge. Four tag SRAMs (16.72 x 42 um) stand
in a row below the port-side logic band and four data SRAMs (16.72 x 84 um) in a
row below them, one column per way. All their pins are on the west edge on M4, so
columns 0 and 2 are mirrored and each pair of columns faces one shared channel
that holds those ways' compare, ECC and data registers. The tracker, the result
queue and the port registers sit in the band along the north edge.

The core less the macros leaves about 9,200 um2 for cells. At the target of 54%
this holds 5,000 um2, which covers the synthesized 3,900 um2 with scan, spares,
taps and repair buffers.

Release 1.2 derives the outline again from its smaller netlist. The final
layout's floorplan check measures 4,380 um2 of cells in the slice's 8,022 um2
of free core (54.6%). At 54% the cells need 8,111 um2, 1.1% more than the
core gives. The width is set by the four SRAM columns and the height by the
SRAM stack and the port band, and one row less would give about 55.6%, so the
die stays 107.1 x 170.1 um (1.59:1) (``runs/area_recovery_2.rst``). The
release's layout, with two more tie cells for parted spare clusters,
measures 54.7% (``runs/area_recovery_3.rst``).

6.2 Top
-------

The top's die is 473.7 x 215.5 um (102,072 um2, 2.20:1) with the four slices in
a row along the south, 4 um apart, and a strip 41.2 um deep along the north. The
west pins (``req_``, ``rsp_``) lie within the strip's part of the west edge.
The fill, miss and ring pins and the clock are on the north edge. The fill pins
are held over the middle of the slice row (x = 132 to 312 um), because the fill
router's registers follow them and drive the update ports of all four slices,
whose pins lie 111 um apart from x = 55 um. The ports of
each slice's scan chains (``scan_in[70]`` to ``scan_in[181]`` and the same
``scan_out`` indices, 28 chains a slice) are on the north edge straight above
that slice's own scan pins, over the 12 um at its east end. The stage flops of
those chains stand beside their ports. The scan ports of the top's own chains,
``scan_en`` and ``test_mode`` are on the east edge. Request ingest and the
response queue stand against the west pins. The placer spreads each hash
lane's registers over most of the strip (x = 125 to 435 um); placement
regions that would keep a lane together close their boxes to every other
unit and failed (``runs/area_recovery_2.rst``). Dispatch,
the result merge and the fill router run along the strip above the slices' port
edges. The four permission SRAMs stand in a column west of slice 0.

6.3 Utilization and outline of the top
--------------------------------------

Utilization counts standard cells (taps and spares in, fill and decap out) over
the core less macros, slices and their keep-outs, and its target is 52% on the
final layout. The locked goal of the die is at most 104,800 um2, which was the
frozen design's final cell area (12,364 um2) at 52% with the die margins of the
frozen outline. Because the slices and the SRAM column fix the width, the
target sets the strip's depth.

The die follows from the final cell area of a layout on a trial outline with
the same flow. On the 796-row trial the floorplan check measured 11,592 um2,
which at 52% needs 22,292 um2 of free core. Each row frees 127.3 um2
(471.582 x 0.27 um) and the 811-row core of release 1.0 had 23,907 um2, so
12.7 rows must go and 13 are cut. The core is 8733 sites by 798 rows
(471.582 x 215.46 um) and the strip 43.4 um deep. The final layout measures
52.3% at an aspect of 2.18:1, within 1.8:1 to 2.2:1, with channels of 4 um
between slices (``runs/fhc_top_outline_3.rst``). That was release 1.1's outline.

Release 1.2 derives it again from its smaller netlist. On release 1.1's
outline its final layout measured 10,859 um2 of cells in 22,252 um2 (48.8%),
which at 52% needs 20,883 um2. Eleven rows would have to go, which gives an
aspect of 2.21:1, beyond 2.2:1. At 2.2:1 the die may be 215.5 um high, so
eight go: the core is 8733 sites by 790 rows (471.582 x 213.3 um), the die
473.7 x 215.5 um (102,072 um2, 2.20:1) and the strip 41.2 um deep. The final
layout measures 51.7% at 2.20:1, with channels of 4 um
(``runs/area_recovery_3.rst``). Any further cut of cell area would need a
narrower die.

The strip's depth is bounded by the horizontal tracks that the buses need where
they cross it (section 6.4). The first outlines kept the slice chains' ports on
the east edge, and a strip of 46 um overflowed in global routing, so 52 um was
built (``runs/fhc_top_outline.rst``). Three further attempts are recorded in
``runs/fhc_top_outline_2.rst``. Moving the SRAMs into the strip east of the
lanes scattered the response path and failed. Moving them to the strip's west
end met the area goal with a 62 um strip at an aspect of 1.87. Moving the slice
chains' ports to the north edge above each slice takes 170 scan nets off the
busiest cut, and the 46.9 um strip then routed with the congestion of the old
52 um strip. Release 1.0 was built so, at 49.7%. The layout tool's crosstalk
cures on nets over the slices and the spread of the fill ports then set the
present outline, which is derived above.

6.4 Horizontal track budget of the strip
----------------------------------------

Every bus between the lanes, dispatch, the result merge and the slices runs
along the strip, because the slices leave no horizontal layer free below it.
The strip must therefore be deep enough for the horizontal tracks that cross
each channel between slices. The budget counts, at a vertical cut through each
channel's centre and at the west end of slice 0, the signal nets that have pins
on both sides of the cut and at least one pin on or above the slices' port
edge. Each net is named after the port, slice pin or register that it, or the
buffer chain it belongs to, connects. Nets of the scan chains, the scan enable
tree and the slice chains' stage flops are counted apart. The supply is the M2,
M4 and M6 tracks from the top of the slices' halo (173.18 um) to the top of the
core (225.18 um), less the tracks that the M2 follow-pins and the M6 straps
cover at the cut, times 0.75 for the global router's capacity adjustment of
0.25. The count is made by ``scripts/track_budget.py`` (make target
``track_budget-fhc_top``).

The supply of the 52 um strip at a channel is given in the following table.

===== ====== ========== ===== ======
Layer Tracks Power grid Free  Usable
===== ====== ========== ===== ======
M2    1,348  192        1,156 867
M4    1,083  0          1,083 812
M6    813    100        713   535
Total 3,244  292        2,952 2,214
===== ====== ========== ===== ======

M2 has seven tracks in each 270 nm row, of which the follow-pin covers one.
Each M6 strap (0.288 um wide) covers five tracks, and M4 carries no supply wire
in the strip. The strip thus offers 42.6 usable tracks per um of depth.

The figures that follow are from one run of the top's layout, its
``3_4_detail_place.def`` and ``6_final.def``, read with the checkout at commit
``2217edd``. That layout was built before this commit, which only redraws the
vias on the SRAM supply pins and changes neither the floorplan nor the straps.
The busiest cuts are listed in the following table. It gives the nets of
both layouts and the scan nets of the routed one, with its ratio of demand to
usable supply, the strip depth that the demand needs at 75% usable tracks and
the tracks in use across the cut within the strip.

=================== ====== ====== ===== ==== ===== ========== ======
Cut                 x (um) Placed Final Scan Ratio Depth (um) Routed
=================== ====== ====== ===== ==== ===== ========== ======
West end of slice 0 32.11  798    810   164  0.37  19.0       751
Slices 0 and 1      141.24 1,440  1,481 212  0.67  34.8       1,442
Slices 1 and 2      252.36 1,565  1,598 231  0.72  37.5       1,582
Slices 2 and 3      363.50 1,968  1,971 459  0.89  46.3       1,880
=================== ====== ====== ===== ==== ===== ========== ======

The buses across the busiest cut, the channel between slices 2 and 3, are
given in the following table for the routed layout.

================================================ =====
Bus                                              Nets
================================================ =====
Slice port ``update_data``                       117
Slice port ``result_data``                       114
``u_key_control.key``                            108
``u_dispatch.g_queue.u_queue.g_entry.context_q`` 103
Slice port ``result_context``                    102
``u_lane3.state_p``                              93
Slice port ``update_fingerprint``                64
``u_dispatch.launch_fingerprint_q``              61
``u_lane3.word_operand``                         57
``u_lane3.operand_fold_r1``                      57
Other buses (109)                                636
Scan, top chains                                 244
Scan, slice chains and ``test_mode``             170
Scan, scan enable tree                           45
Total                                            1,971
================================================ =====

Demand rises from west to east. At the busiest cut the buses of the slice
ports (update data and fingerprint, result data and context) and dispatch's
queues cross together with the 128-bit hash key, which runs from key control
east of the cut to the lanes, and with lane 3, whose cells stand on both sides
of it. Scan nets take 459 of the 1,971 nets there (23%). The slice chains of
slices 0 to 2 take 170 (with ``test_mode``) between their stage flops at the
east edge and the slices, and the top's chains take 244, since every chain
starts and ends on a flop beside the east ports. At the other two channels
scan takes 14%.

At 75% usable tracks the busiest cut needs a strip 46.3 um deep, or 35.5 um
without its scan nets, against the 52 um built. This is a lower bound, because
each net is counted once at a cut and M2 also serves the cells' pins and local
nets. It agrees with the 46 um strip of the plan, which overflowed in global
routing (section 6.3). The detailed router used 1,880 tracks across the busiest
cut within the strip (646 on M2, 682 on M4 and 552 on M6) and 97 more in the
halo below it, close to the 1,971 nets counted. A placement rebuilt from the
checkout at ``2217edd`` gives 1,884 nets at this cut, 366 of them scan, and
needs 44.2 um, so the count varies by about 5% between placement runs. The
slice chains' ports have since moved to the north edge (section 6.2), which
takes their nets off every cut.

7 Clock tree, power and layers
==============================

``clk`` enters at the centre of the north edge. The tree builder balances the
four slice clock pins by the insertion delay that the slice's timing view
states, and the permission SRAMs hang on leaf-level buffers of the register
tree, since on the macro tree they were clocked well ahead of the flops. On
the final layouts (record ``route_2.rst``) the slice's own tree reaches its
flops and SRAMs in 227 to 254 ps at SS (limit 350), the slice clock pins sit
at 145 to 148 ps at the top, and the top's own flops and SRAMs at 357 to 394
ps, so the slices' flops at 372 to 402 ps are in step with the top's. The
flat clock check measures insertion and skew block-wide (limits 595 and 100
ps, record ``own_checks_2.rst``).

The slice routes on M1 to M6 and brings its supplies out as M6 straps. The top
routes on M1 to M7 and joins the slices from M7. SRAM supply pins on M4 are
crossed by M5 straps. The static IR limit of 3% is shared as 1.5% in the slice
and 1.5% at the top, with the SRAMs taken at 3 mW (256x64) and 5 mW (256x128).

8 Test, spares and the A1 respin
================================

Scan flops replace plain flops after the floorplan, and chains are stitched by
location after global placement, at most 256 flops and one clock domain a chain.
After the clock tree each chain is stitched again with the same flops and ends,
leaf net by leaf net (section 5.6). The top's own scan pins stand on its east
edge, up to 440 um from a chain's region, so each top chain starts and ends on
the flop nearest its two ports and the long hops run between flops, with a
whole cycle. The ring domain's chains take ``scan_in[68]`` and ``[69]`` and are
timed on ``ring_clk``. The chain counts follow from the flop counts: 28 chains
a slice, 68 in the top's core domain and 2 in the ring domain, 182 ``scan_in``
and ``scan_out`` pins in all. Each slice chain passes a plain flop in the top
at both ends, beside its ports on the north edge above the slice (section 6.2).
The four flops of the reset synchronisers stay off the chains.

Spare clusters of about 2% of cell area (NAND and NOR of two to four inputs, AOI
and AO, XOR, AO22 with an inverter in place of a mux, inverters and scan flops)
are placed after global placement so that every logic cell is within 20 um of
one. At the top the clusters also reach the block's and the SRAMs' pins, where
repair adds port and hold buffers after the spares. The clusters along the response path carry four-input NAND and NOR gates for
the first A1 change, a 32-bit zero detect of about 13 gates.
Each cluster's inputs are tied low by its own tie cell, so every spare must
stay within 20 um of the tie cell on its inputs; at the top a cluster whose
centre falls on a slice or an SRAM moves beside it before legalization, since
one parted over slice 0 failed the slew limit on its tie net. The slice sets
no such keep-out: moving its clusters perturbed its placement enough to give
its clock tree one more level. Instead, after legalization, the spares that
stand out of reach of their cluster's tie cell get a tie cell of their own
amid them (``spare_N_tie_K``), placed with every other cell held; in the
slice, clusters 15 and 19 get one each (``runs/area_recovery_3.rst``).

A1 is a metal-only respin from the A0 database with two changes, each under 30
spare gates. The first maps gid 0 to the anonymous gid under root squash, by
widening the select of the effective-gid multiplexer in the permission cache
(``gid_select``). The second moves the slice's lookup-ready threshold from 0 to
2, by changing the compare on the registered free count.

8.1 A1 RTL and benches
----------------------

The A1 change is kept as three patches for ``patch -p1`` from the project root, so
that the A0 sources stay as taped out. ``eco/a1_rtl.patch`` sets
``LOOKUP_READY_THRESHOLD`` to 2 and makes ``gid_select`` the OR of
``all_squash`` with ``root_squash`` AND a zero gid. The gid zero detect is
combinational on the S3 register, because the metal change can add no
register. ``eco/a1_bench_slice.patch`` and ``eco/a1_bench_top.patch`` add the A1 cases in
``tb/slice/fhc_slice_tb_a1.svh`` and ``tb/top/fhc_top_tb_a1.svh``.

With ``+a1`` both benches check the A1 rules: the slice bench takes the
threshold of two free entries, and the top bench's reference maps gid 0 under
root squash. The slice's ``a1_tracker`` run replaces its ``tracker`` run. It
checks that misses are taken in consecutive cycles until exactly two entries
are free, that a hit then holds the third entry until S3, and that two holds
are taken with the other 14 entries parked and their fills queued behind the
holds. The two holds are then released in both orders, and ``lookup_ready``
and the number of misses taken are checked after each release. Every A1 run
of the slice bench also checks that each lookup accepted finds at least three
free entries, so that no lookup takes entry 14 or 15. The top's ``permission`` run is followed by every flavor code under each
of the four squash settings, with uid and gid each 0 or not, and under root
squash alone a single set bit in each position of either ID.

The sign-off command resolves every path of a configuration and of a design
description against its working folder. The A1 runs are therefore made inside
``build/a1/tree``, with descriptions generated in ``build/a1/designs`` that
hold the A0 runs with ``+a1`` added. The make targets are listed in the
following table.

=========================== ==========================================================
Target                      Action
=========================== ==========================================================
``a1-tree``                 files listed by git, both patches applied, in ``build/a1/tree``
``a1-bench-fhc_slice``      design and bench checks of the A1 slice bench on the A1 RTL
``a1-bench-fhc_top``        design and bench checks of the A1 top bench on the A1 RTL
``a1-fails-on-a0``          an A1 case of each bench on the A0 RTL, which must fail
``a1-a0-bench-fhc_slice``   A0 runs on the A0 RTL with the bench patch applied
``a1-a0-bench-fhc_top``     the same for the top
``a1-patch-check``          both patches against a fresh copy of the working files
=========================== ==========================================================

8.2 A1 layout change
--------------------

The A1 layouts are made by one scripted stage a level (``flow/7_1_eco.tcl``,
make targets ``fhc_slice-a1`` and ``fhc_top-a1``) from the level's final A0
database. The patch gates of each change are written as connections on named
registers in ``flow/fhc_slice_eco.tcl`` and ``flow/fhc_top_eco.tcl``. The
stage finds the load pins that the patch takes over by comparing the A0
netlist with a synthesis of the A1 RTL, places each patch gate on the free
spare of its kind nearest to what it connects, and reroutes only the touched
nets. No cell is added, moved or resized, and fill stays. The slice's change
takes 4 gates and the top's 14. The A1 top reads the A1 slice's views and
merges its GDS. The A1 configurations freeze ports, pins, outline, placement,
base layers and clock tree against A0, and ``scripts/base_layers.py`` compares
every layer below M1 of the two GDS files (``runs/a1_eco.rst``,
``runs/base_layers.rst``).

9 Verification
==============

The reference model (``model/fhc_model.py``) and the protocol models
(``model/murphi``) come first. The top and slice testbenches are self-checking
and written from the interface datasheet. The top bench's workload run prints
``FIGURE lookup_interval_32b_cycles`` and ``FIGURE lookup_interval_128b_cycles``,
and the slice bench prints ``FIGURE hit_latency_cycles``. The top bench's
``hot_handle`` run prints ``FIGURE hot_handle_recovery_cycles`` for its drawn
case and ``FIGURE hot_handle_worst_recovery_cycles`` for the bound's worst case
(interface datasheet, section 5.8).

Each bench draws every random value in a statement of its own, from
generators of its own, so the simulator and the sign-off command's bench build
run the same stimulus for a seed and print the same figures. Every check of a
bench is seen to fail on a copy of the RTL with a fault of the behaviour that
it checks (``make slice-bad-cases`` and ``make top-bad-cases``, in the landing
checks). The replacement order is checked in every set of the slice and in
drawn sets of each slice at the top, and ECC in every bit and way.

The top bench's ``reset_core`` run ends with a sweep of core resets over
counter snapshot exchanges (``+copy_reset_sweep``), with the ring copy read in
every ``ring_clk`` cycle and checked against interface section 7.1. Its
``reset_handshake`` run can also step a core reset and a ring reset across
each key handshake (``+key_reset_sweep``). That sweep is not in the
description's list of runs, for its length, and runs in the simulator in the
landing checks (``make key-sweep-fhc_top``).

The A1 changes are checked when the respin is built, by the same benches run
on the A1 RTL with these cases added: the slice's ``lookup_ready`` falls at two
free tracker entries, two holds in one slice proceed with every other entry
parked by misses, and root squash maps gid 0 to the anonymous gid (the top
bench's ``+a1`` option).
