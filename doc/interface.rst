..
   ===========================================================================
   interface.rst
   Ports, registers and ordering rules of Nules-FHC
   ===========================================================================

=============================
Nules-FHC interface datasheet
=============================

1 Overview
==========

Nules-FHC resolves an NFS file handle to its inode, export index, backing extent
and flags, and checks the client's rights for that export. The protocol engine
sends requests on the west port and takes responses there. Firmware on the
control core fills and invalidates the caches on the north fill port, receives
miss notices on the north miss port, and loads the hash key over the 100 MHz
register ring.

Each handle is hashed with keyed SipHash-1-3 (c = 1 compression round, d = 3
finalization rounds, 64-bit output) into a 64-bit fingerprint. Fingerprint bits
1:0 select one of four slices, bits 9:2 select the set and bits 63:10 are the
54-bit tag. Each slice is a 4-way, 256-set handle cache with a miss tracker.
The top holds a 2-way, 256-set permission cache keyed by export index and
client ID.

All signals of the core domain are sampled on the rising edge of ``clk``. A
transfer on a valid/ready port happens in each cycle in which both are high.
Once valid is high, the payload must stay stable and valid must stay high until
the transfer.

2 Top-level ports (``fhc_top``)
===============================

The ports of the block are listed in the following table. Widths are in bits.

===================== ===== ===== ========== ==================================================
Port                  Dir   Width Clock      Description
===================== ===== ===== ========== ==================================================
``clk``               in    1     n/a        core clock, 1.125 GHz
``rst_n``             in    1     async      core reset, active low
``ring_clk``          in    1     n/a        ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``        in    1     async      ring reset, active low
``req_valid``         in    1     clk        request beat valid
``req_ready``         out   1     clk        request beat accepted
``req_data``          in    256   clk        request beat
``req_last``          in    1     clk        last beat of a request
``rsp_valid``         out   1     clk        response valid
``rsp_ready``         in    1     clk        response accepted
``rsp_request_id``    out   16    clk        request ID of the request answered
``rsp_status``        out   3     clk        status code (section 4)
``rsp_inode``         out   64    clk        inode
``rsp_export``        out   16    clk        export index
``rsp_extent``        out   32    clk        backing extent
``rsp_flags``         out   8     clk        flags
``rsp_uid``           out   32    clk        effective uid
``rsp_gid``           out   32    clk        effective gid
``fill_valid``        in    1     clk        command valid
``fill_ready``        out   1     clk        command accepted
``fill_command``      in    3     clk        command code (section 5)
``fill_key``          in    64    clk        fingerprint, or permission key in bits 31:0
``fill_data``         in    120   clk        handle data or permission entry
``miss_valid``        out   1     clk        miss notice valid
``miss_ready``        in    1     clk        miss notice accepted
``miss_kind``         out   1     clk        0 handle miss, 1 permission miss
``miss_key``          out   64    clk        fingerprint, or permission key in bits 31:0
``ring_valid``        in    1     ring_clk   register access
``ring_write``        in    1     ring_clk   1 write, 0 read
``ring_address``      in    4     ring_clk   register address (section 7)
``ring_wdata``        in    32    ring_clk   write data
``ring_rvalid``       out   1     ring_clk   read data valid, one cycle after a read
``ring_rdata``        out   32    ring_clk   read data
``scan_en``           in    1     both       scan shift enable
``test_mode``         in    1     both       test mode, holds clock gates open
``scan_in``           in    N     both       scan chain inputs
``scan_out``          out   N     both       scan chain outputs
===================== ===== ===== ========== ==================================================

``N`` is ``fhc_pkg::SCAN_CHAINS``. In functional mode ``scan_en`` and
``test_mode`` are 0.

3 Requests
==========

3.1 Beats
---------

A request is one to five 256-bit beats. Its last beat has ``req_last`` set. Beat
0 holds the header in bits 127:0 and handle bytes 0 to 15 in bits 255:128. Each
later beat holds the next 32 handle bytes. Handle byte ``i`` of a beat lies in
bits ``8*i+7 : 8*i`` of that beat's handle field. The header fields are listed in
the following table.

=============== ========= =========================================
Field           Bits      Meaning
=============== ========= =========================================
request ID      15:0      returned unchanged in the response
client ID       31:16     part of the permission key
uid             63:32     caller's uid
gid             95:64     caller's gid
auth flavor     99:96     0 to 7 are checked against the export's mask
operation class 102:100   0 to 7, checked against the export's mask
handle length   110:103   bytes, legal 1 to 128
reserved        127:111   ignored
=============== ========= =========================================

A handle of ``L`` bytes takes ``1`` beat for ``L <= 16`` and
``1 + ceil((L - 16) / 32)`` beats otherwise, so a 32-byte handle takes 2 beats
and a 128-byte handle 5. Handle bytes at or beyond ``L`` are ignored.

3.2 Malformed requests
----------------------

A request is malformed when its length is 0 or above 128, or when ``req_last``
arrives on another beat than the length requires. A malformed request is
answered with status MALFORMED, its request ID from beat 0, and every other
response field 0. Its beats are accepted up to and including the beat with
``req_last``, and no lookup, miss notice or cache change follows from it. A
request that is missing ``req_last`` at its required beat is answered once its
``req_last`` arrives.

3.3 Fingerprint
---------------

The fingerprint is SipHash-1-3 of the ``L`` handle bytes under the 128-bit key
``k0 = {KEY1, KEY0}``, ``k1 = {KEY3, KEY2}`` (section 7), with the message words
and key halves read little-endian as in "SipHash: a fast short-input PRF",
section 2. The last message word holds ``L mod 256`` in its top byte.

3.4 Admission
-------------

``req_ready`` is low while ``rst_n`` is asserted, during the 256-cycle SRAM clear
that follows it, while the core holds no valid key, during a key change (section
7.3), and whenever the block holds as many requests as its queues can answer
without loss. No request, response, command or notice is ever dropped by the
block, except permission miss notices as stated in section 6.3.

3.5 Acceptance behind a malformed request
-----------------------------------------

The block takes request beats into a two-beat input buffer. A malformed request
is answered when its last beat leaves that buffer. Its MALFORMED answer then
waits for a holding register in front of the west port's output register, and
lookup responses already queued leave ahead of it. While ``rsp_ready`` is low,
three MALFORMED answers can therefore be pending: one in the output register,
one in the holding register and one waiting for it.

A MALFORMED answer that waits for the holding register holds up only the last
beat of the next malformed request. That beat stays at the head of the input
buffer, one further beat is accepted behind it, and ``req_ready`` then stays low
until the answer ahead has moved on. Beats of well-formed requests are not held
up by a waiting MALFORMED answer and are accepted as section 3.4 allows.

4 Responses
===========

Every accepted request is answered exactly once. Responses leave in any order;
the request ID identifies them. The status codes are listed in the following
table.

===== =========== ==================================================================
Code  Name        Meaning
===== =========== ==================================================================
0     OK          handle and permission hit, rights granted
1     STALE       firmware answered the handle's miss with HANDLE_STALE
2     WRONGSEC    auth flavor is 8 or above, or its bit in the export's flavor mask is 0
3     ACCESS      operation class bit in the export's operation mask is 0
4     PERM_MISS   the permission key is not cached
5     ECC         a double-bit error in the handle's data word or permission entry
6     MALFORMED   section 3.2
===== =========== ==================================================================

For OK the response carries the handle data (section 5.1) and the effective uid
and gid (section 6.2). For every other status the inode, export, extent, flags,
uid and gid fields are 0.

WRONGSEC is checked before ACCESS. Both are checked only on a permission hit,
and a permission miss answers PERM_MISS whatever the flavor. A double-bit error
in the way that holds the permission key gives ECC. A double-bit error in the
other way makes that way count as invalid.

5 Fill port and handle cache
============================

5.1 Commands
------------

The commands are listed in the following table. ``fill_key`` is the 64-bit
fingerprint for handle commands, and the permission key in bits 31:0 for
permission commands (bits 63:32 ignored).

===== ========================= =====================================================================
Code  Command                   Action
===== ========================= =====================================================================
0     HANDLE_FILL               write the handle's tag and data, release its tracker entries with OK
1     HANDLE_STALE              release the handle's tracker entries with STALE, caches unchanged
2     HANDLE_INVALIDATE         clear the way that holds the handle, if any
3     HANDLE_INVALIDATE_HOLD    as HANDLE_INVALIDATE, and take a held tracker entry (section 5.4)
4     HANDLE_FLUSH              clear every way of every set of all four slices
5     PERM_FILL                 write the permission entry of ``fill_key[31:0]``
6     PERM_INVALIDATE           clear the permission entry of ``fill_key[31:0]``, if any
7     reserved                  accepted and ignored
===== ========================= =====================================================================

For HANDLE_FILL, ``fill_data`` holds inode in bits 63:0, export index in 79:64,
backing extent in 111:80 and flags in 119:112. For PERM_FILL it holds the
permission entry of section 6.1. Other commands ignore ``fill_data``.

A HANDLE_FILL writes the way that already holds its fingerprint. Otherwise it
writes an invalid way, the lowest numbered first, and otherwise the way that the
set's tree pseudo-LRU names (section 5.7). A fingerprint is therefore never held
in two ways. Hits and fills make their way the most recently used.

5.2 Order against requests
--------------------------

A command accepted on the fill port acts before every lookup of a request whose
first beat is accepted after it. For requests accepted earlier, the order is
free, and the outcomes that follow are both allowed:

* HANDLE_FILL against a lookup of the same handle: the response is OK, with the
  filled data or with the data that the handle held before.
* HANDLE_STALE: the lookup is answered STALE if it was parked, and otherwise hits
  or misses as the cache stands.
* HANDLE_INVALIDATE, HANDLE_INVALIDATE_HOLD and HANDLE_FLUSH: the lookup hits the
  old entry or misses.
* PERM_FILL and PERM_INVALIDATE: the permission check uses the old or the new
  entry.

Commands take effect in the order in which the fill port accepted them.

5.3 Handle misses and the tracker
---------------------------------

Each slice has ``TRACKER_DEPTH`` tracker entries (16). A lookup that misses takes
an entry and parks there. The first lookup of a fingerprint that has no entry in
the miss or held state sends one handle miss notice with the fingerprint; a
lookup whose fingerprint already has such an entry waits on it and sends none.
HANDLE_FILL or HANDLE_STALE of the fingerprint releases every entry of it, and
each parked lookup is answered, in any order, with the fill's data or with
STALE. A notice whose entry is released before the notice has left the slice is
not sent. A released lookup of a HANDLE_FILL goes through the permission check as a
hit would.

A slice stops taking lookups while its free entries, less the lookups that it
has accepted and not yet matched, are at or below the threshold: 0 in A0 and 2
in A1. A hot handle that misses can therefore fill its slice's tracker, and that
slice's lookups wait until the fill arrives. Requests for other slices go on
until the dispatch queue of the full slice backs up into the hash lanes.

5.4 Held entries
----------------

HANDLE_INVALIDATE_HOLD clears the handle's way and takes a held entry. Lookups
of that fingerprint then park without a notice until HANDLE_FILL or
HANDLE_STALE releases them and the held entry.

A hold that finds no free entry waits at the slice's update port, and commands
behind it wait too. On A0, lookups take every free entry, so a hold can wait
behind parked misses whose fill is queued behind it, and the slice deadlocks.
Firmware must not use HANDLE_INVALIDATE_HOLD on A0. On A1, lookups leave two
entries free, so firmware may have at most two unreleased holds in each slice,
counted by fingerprint bits 1:0.

5.5 Timing of updates in a slice
--------------------------------

Lookups and updates of one slice pass one in-order pipeline. Each update is
followed by two cycles in which the slice starts nothing. A HANDLE_FILL or
HANDLE_STALE holds the slice's update port until it has passed S3, and one that
releases entries holds it until the last released lookup has entered the
slice's result queue. HANDLE_FLUSH, and the clear after reset,
hold both of the slice's ports for 256 cycles.

5.6 ECC
-------

Tag words, handle data words and permission entries are stored under SEC-DED.
A single-bit error is corrected on the fly and counted. A single-bit error in a
tag word also queues a scrub, which reads the word again and writes back its
correction only if it still has a single-bit error. A double-bit error in a tag
word makes that way count as invalid for the lookup, is counted, and queues an
internal clear of the way, which again is written only if the word still has a
double-bit error. A double-bit error in a data word answers ECC, is counted, and
queues an internal clear of the way that the lookup hit, so that the next lookup
misses and is refilled. That clear is dropped if an update writes the way after
the lookup read it, so a fill accepted before a later request is never undone. Each slice holds one internal operation at a time; one
found while another is pending is not queued and is found again at the next
access. A single-bit error in a permission entry or a handle data word is
corrected in the response but not written back.

A syndrome that names no bit of the word can only come from three or more
flipped bits, and it is handled as a double-bit error. The Hamming positions
of a tag word run from 1 to 61, so its syndromes 62 and 63 with odd overall
parity are of this kind.

Each access counts at most one event of each kind, however many ways show
errors. The reads of a scrub and of an internal clear count no
event. Permission errors are counted only for lookups whose handle status is
OK. A double-bit error in a permission entry of another key makes that way
count as invalid and queues an internal clear of it, written only if the word
still has the error.

5.7 Replacement order
---------------------

Each set of a slice keeps three tree bits that name its pseudo-LRU victim. Their
meaning is given in the following table.

=== ================= =============== ===============
Bit Chooses           0 names         1 names
=== ================= =============== ===============
0   half              ways 0 and 1    ways 2 and 3
1   way of ways 0, 1  way 0           way 1
2   way of ways 2, 3  way 2           way 3
=== ================= =============== ===============

A lookup whose tag hits a way, and a HANDLE_FILL that writes a way, make that
way the most recently used. Bit 0 is set to name the other half, and the bit of
the way's own half to name the other way in it. Misses, HANDLE_STALE,
HANDLE_INVALIDATE, HANDLE_INVALIDATE_HOLD and the internal operations of section
5.6 leave the bits as they are. The victim is used only when all four ways of
the set are valid.

The clear after reset and every HANDLE_FLUSH, the flush of a key change
included, set the bits of every set to 0 along with its tags. With no hit in the
set in between, the first four fills after the clear take ways 0, 1, 2 and 3 in
turn and leave the bits at 0 again, whatever the clear left in them (a lookup
that hit just before a HANDLE_FLUSH can mark its way after the clear has passed
its set). Later fills of new fingerprints, again with no hit in between, take
the ways in the following table, and the order repeats every four fills.

===================== =========== ==============
Fill after the clear  Way written Bits 2:0 after
===================== =========== ==============
1                     0           011
2                     1           001
3                     2           100
4                     3           000
5                     0           011
6                     2           110
7                     1           101
8                     3           000
===================== =========== ==============

The fifth to eighth fills thus replace the first, third, second and fourth
fingerprints filled after the clear.

5.8 Recovery from a hot handle
------------------------------

A handle that misses and is looked up faster than the firmware answers fills
its slice's tracker (section 5.3). The slice's lookups then wait in its
dispatch queue, the hash lanes fill behind them, and the request port stops
once the lanes are full. The recovery time is counted from the cycle in which
the fill port accepts the handle's HANDLE_FILL to the cycle in which the last
of its lookups is taken on the west port.

The recovery is measured in the top testbench's ``hot_handle`` case. After 32
cached handles of 32 bytes are warmed up, a new handle whose miss the firmware
leaves unanswered is looked up 22 times (``TRACKER_DEPTH`` + 6), each lookup
followed by lookups of two cached handles drawn at random. Its HANDLE_FILL is
sent 600 cycles later.

After the fill is accepted, the following steps set the recovery:

1. The fill router holds the command for a cycle and the slice's
   ``update_ready`` is a register, so the fill enters S0 two cycles after it is
   accepted. It writes the way and releases the handle's parked lookups at S3,
   five cycles after acceptance.
2. The released lookups enter the slice's result queue one per cycle. Nothing
   else is pushed meanwhile, because the lookup port is closed while entries
   are released.
3. The lookup port opens two cycles after the last released entry has left the
   tracker. The waiting lookups of the slice are then accepted and hit, since
   the fill wrote the way at S3 before any of them reaches S1. None of them
   parks again or sends a notice.
4. The dispatch queue holds two lookups for each slice, and a credit returns to
   the lane arbiter five cycles after its lane was picked. The two queued
   lookups are accepted in the first two cycles after the port opens, the first
   lane is picked three cycles after the first of them, and the slice then
   takes two lookups in every five cycles.
5. Each lane holds two hashed lookups and one request whose hash has not
   started. That hash starts when the lane's first lookup is picked. A 32-byte
   handle takes 16 half-rounds, so a lane starts a hash every 16 cycles, and
   its lookup leaves the lane 20 cycles after the hash starts, the lane pick
   included. A request still at the request port at the fill enters the first
   lane whose buffer frees.
6. A hit leaves the west port 17 cycles after the slice accepts it: five
   cycles to the result queue, five through the two merge nodes to the
   permission cache, five in the permission cache and two through the response
   queue and its output register.

The permission cache takes seven lookups in every eight cycles, and each merge
node serves two inputs in turn. In this case the released lookups leave the
result path before any restarted lookup reaches it, so these limits delay the
last hot lookup by at most one cycle each.

The bound below assumes that ``rsp_ready`` and ``miss_ready`` stay high, that the
HANDLE_FILL is the only command in flight, that no ECC event occurs, that every
handle is 32 bytes long and that requests are offered on every cycle. It covers
any choice of the interleaved handles. The worst choice puts all of them in the
hot handle's slice, so that none passes the full slice. Then the dispatch queue,
the four lanes and the request port hold the 15 requests after the last parked
lookup, and the last hot lookup waits outside them. On A0 it is the eighth
request to be hashed after the fill. It takes the fourth lane to free, one hash
behind that lane's buffered request. On A1, with two fewer lookups parked, it
is the fourteenth, and it takes the second lane to free, three hashes behind.

The terms of the bound are listed in the following table.

============================================ ============================================== ======= =======
Term                                         Source                                         A0      A1
============================================ ============================================== ======= =======
Fill acceptance to release at S3             fill router command register, slice            5       5
                                             ``update_ready`` register, S0 to S2
Parked lookups, drained one per cycle        ``TRACKER_DEPTH`` less the lookup threshold    16      14
Lookup port opens after the last drain       tracker release flag, lookup port register     2       2
First lane pick after the port opens         dispatch credit return and lane ready          3       3
                                             registers
Pick of the last lane's head lookup          two credits in each five cycles                6       1
                                             (``QUEUE_DEPTH`` 2)
Hashes ahead in the lane, 16 cycles each     hash lane, 16 half-rounds for 32 bytes         16      48
Own hash to the lane's transfer              hash lane sequencer and output queue, arbiter  20      20
Dispatch queue to slice acceptance           dispatch launch register and queue             2       2
Hit to the west port                         S0 to S5, merge nodes, permission cache,       17      17
                                             response queue
Lane arbiter, four lanes in turn             dispatch round robin                           3       3
Merge nodes and permission cache             one lost turn at each node, one empty cycle    3       3
                                             in eight
**Bound**                                                                                   **93**  **118**
============================================ ============================================== ======= =======

The bound is therefore 93 cycles on A0 and 118 cycles on A1. A1 drains two
fewer lookups, but its last hot lookup waits two more hash rounds in its lane,
so its bound is 25 cycles longer.

Where the last hot lookup stands at the fill depends on which handles the case
draws for the interleaved lookups. When it has already been hashed and is the
n-th lookup of its slice outside the tracker, it is accepted
5 floor((n-1)/2) + ((n-1) mod 2) cycles after the port opens, and no hash term
applies.

The same run then measures the worst case of the bound. After a core reset and
a new warm-up, 32 cached handles of 32 bytes are chosen from the testbench's
hash key so that all of them fall in the hot handle's slice, each in a set of
its own, and a new hot handle of that slice is looked up as above. The run
prints this figure as ``hot_handle_worst_recovery_cycles`` and fails if it
exceeds the bound.

The testbench draws every random value in a statement of its own, its clocked
port engine and its reset pulses draw from generators of their own, and it
queues requests at the falling edge of ``clk``. The simulator and the sign-off
command's bench build therefore draw the same hash key and stimulus for a seed
and print the same figures. The measured figures are given in the following
table. Each was printed alike by the sign-off bench build (run
``test=hot_handle,seed=11``, with ``+a1`` on A1) and by the simulator with the
same arguments.

============================= ========== ======== ======== =====
Run                           Case       Revision Measured Bound
============================= ========== ======== ======== =====
``hot_handle`` seed 11        drawn      A0       81       93
``hot_handle`` seed 11        drawn      A1       100      118
``hot_handle`` seed 11        worst      A0       87       93
``hot_handle`` seed 11        worst      A1       112      118
============================= ========== ======== ======== =====

In the drawn case on A0, the last hot lookup had been accepted 347 cycles
before the fill but was a lane's third request, whose hash had not started. It
became the second hash after the fill in the lane picked first, so the terms
give 5 + 16 + 2 + 3 + 16 + 20 + 2 + 17 = 81 cycles. On A1 it was still at the
request port at the fill, was accepted 51 cycles after it and became the third
hash in the lane picked third, so the terms give
5 + 14 + 2 + 3 + 5 + 32 + 20 + 2 + 17 = 100 cycles.

In the worst case, the last hot lookup was still at the request port at the
fill on both revisions. On A0 it was accepted 40 cycles after the fill and
became the second hash in the lane picked fourth, which gives
5 + 16 + 2 + 3 + 6 + 16 + 20 + 2 + 17 = 87 cycles. On A1 it was accepted 65
cycles after the fill and became the fourth hash in the lane picked second,
which gives 5 + 14 + 2 + 3 + 1 + 48 + 20 + 2 + 17 = 112 cycles. These are the
bound's terms less its allowances for the lane arbiter, the merge nodes and the
permission cache. None of the four runs lost a cycle to them.

6 Permission cache
==================

6.1 Entries
-----------

The permission key is ``{export index, client ID}``, with the export index in
bits 31:16. The set is ``key[7:0] XOR key[23:16]``. A PERM_FILL writes the way
that holds the key, else an invalid way (way 0 first), else the way that the
set's victim bit names. A fill that takes the victim way flips that bit, and the
core reset sets every victim bit to 0. The entry in ``fill_data`` is laid out as
in the following table.

============= ======= =============================================================
Field         Bits    Meaning
============= ======= =============================================================
flavor mask   7:0     bit ``f`` allows auth flavor ``f``
root squash   8       maps uid 0 to the anonymous uid
all squash    9       maps every uid and gid to the anonymous IDs
op mask       17:10   bit ``c`` allows operation class ``c``
anonymous uid 49:18
anonymous gid 81:50
============= ======= =============================================================

6.2 Checks and squash
---------------------

For a handle hit, the permission key is formed from the handle's export index
and the request's client ID. A permission hit then checks the auth flavor and
then the operation class (section 4). When both pass, the effective IDs are set
as follows.

============ ============ ====================== ======================
all squash   root squash  effective uid          effective gid
============ ============ ====================== ======================
1            any          anonymous uid          anonymous gid
0            1            anonymous uid if uid   request gid
                          is 0, else request uid
0            0            request uid            request gid
============ ============ ====================== ======================

The effective gid is chosen by the all-squash gid select. In A1 that select is
also taken when root squash is set and the request gid is 0.

6.3 Permission miss notices
---------------------------

A permission miss answers PERM_MISS and sends a permission miss notice with the
key, unless a notice for that key is already outstanding. The block keeps a
table of four outstanding keys; PERM_FILL or PERM_INVALIDATE of a key clears its
row. A miss whose key is not in the table and finds it full sends no notice, and
the drop is counted (section 7). A notice that finds the notice queue (8
entries) full is dropped and counted too. Its key takes no row, and the next
miss of that key can send a notice again. A notice already queued is still sent
after its row is cleared. With ``miss_ready`` low, up to eight permission notices
can wait in the queue behind the one ready at source 4 and the one in the port
register (section 6.4). A permission miss never holds up responses.

6.4 Order of miss notices
-------------------------

Handle and permission miss notices share the miss port. The block keeps one
notice ready for each of five sources: slices 0 to 3 and, as source 4, the
permission cache. The source of a notice shows at the port as ``miss_key[1:0]``
for a handle miss and is 4 for a permission miss (``miss_kind`` 1). For a
permission notice ``miss_key[63:32]`` is 0. The port register takes a new
notice only once the one it holds has been accepted.

Sources are served round-robin. After a notice of source ``s``, the next notice
comes from the first source after ``s`` that has a notice ready, counting up
and wrapping from 4 to 0. After reset the lowest source with a notice goes
first. A ready notice therefore leaves after at most four notices of other
sources. A source with more notices waiting has the next one ready in time for
the following round.

7 Ring registers
================

7.1 Access
----------

A write takes effect in the cycle in which ``ring_valid`` and ``ring_write``
are high. A read with ``ring_valid`` high and ``ring_write`` low returns its data
on ``ring_rdata`` with ``ring_rvalid`` high in the next ``ring_clk`` cycle.
Unused addresses read 0 and ignore writes, and bits that the table does not name
read 0. The registers are listed in the following table.

======= =============== ====== ============================================================
Address Name            Access Contents
======= =============== ====== ============================================================
0       KEY0            RW     key bits 31:0 (k0 low)
1       KEY1            RW     key bits 63:32 (k0 high)
2       KEY2            RW     key bits 95:64 (k1 low)
3       KEY3            RW     key bits 127:96 (k1 high)
4       KEY_COMMIT      W      writing bit 0 as 1 commits KEY0 to KEY3; reads 0
5       STATUS          R      bit 0 key valid, bit 1 commit pending, bit 2 core holds a key
6       TAG_ECC         R      corrected tag errors in 15:0, uncorrectable in 31:16
7       DATA_ECC        R      corrected data errors in 15:0, uncorrectable in 31:16
8       PERM_ECC        R      corrected permission errors in 15:0, uncorrectable in 31:16
9       NOTICE_DROP     R      dropped permission notices in 15:0
======= =============== ====== ============================================================

STATUS bit 1 is set from a commit write until the handshake of that commit has
closed and no commit is held. A held commit takes KEY0 to KEY3 as they stand
when it starts.

The counters saturate at 65,535, are cleared by the core reset and count all
four slices together. The events that a lookup finds are counted after its
slice accepts it and before its response leaves the west port.

Reads of TAG_ECC to NOTICE_DROP return a ring copy of the counters. The core
writes all seven counters into a snapshot at one ``clk`` edge, 2 to 4 ``clk``
cycles after the ``ring_clk`` edge at which the ring side requests it. The ring
side takes the snapshot into its copy 3 ``ring_clk`` cycles after that request,
or 4 when a synchroniser resolves a cycle late, and requests the next snapshot
at the same edge. While a snapshot is being taken, reads return the previous
one, whole and unchanged. A read therefore returns the counts of one ``clk``
edge that lies more than 3 and less than 8 ``ring_clk`` cycles before the
``ring_clk`` edge that takes the read, and a later read never returns older
counts than an earlier one.

While ``rst_n`` is asserted no snapshot is taken. Reads taken up to 3
``ring_clk`` cycles after ``rst_n`` rises return counts from before the reset,
reads taken 8 or more cycles after it return counts from after it, and reads in
between return either.

7.2 Key transfer
----------------

A commit copies KEY0 to KEY3 into the committed key and sets key valid. A commit
written while a transfer is in progress is held (commit pending) and takes
effect when that transfer ends. The committed key crosses to the core by a
four-phase request and acknowledge handshake, with the committed key held stable
from request to acknowledge. There are two such handshakes. The core requests a
key after its reset ends; the ring side answers while key valid is set. The ring
side requests after each commit; the core answers once it has taken the key
(section 7.3). After a reset of either side, a partner's request that is already
high is a new request and is answered under these rules, and an acknowledge that
is already high is ignored until it has been seen low.

7.3 Key change
--------------

When a committed key reaches a core that is already serving, the core stops
accepting requests, waits until every accepted request is answered, starts a
clear of every tag of every slice as HANDLE_FLUSH does, loads the new key and
acknowledges. Lookups and handle commands that follow wait at the slices until
the clear ends. A request counts as answered once its response has been taken at
the west port. The clear starts after the whole block, the west port's output
register included, has been idle for four cycles in a row. ``req_ready``
therefore stays low while any of those responses waits for ``rsp_ready``, and
rises no earlier than six cycles after the last of them is taken. A command
accepted while STATUS bit 1 is set may act before or after the clear.
Firmware must keep answering miss notices of the old key until STATUS bit 1
falls. Permission entries are kept.

8 Resets
========

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously inside the block. Their effects are listed in the following
table.

=============== =============== ==========================================================================
Reset           Minimum length  Effect
=============== =============== ==========================================================================
``rst_n``       16 clk cycles   clears lanes, queues, pipelines, trackers, counters and the core's key;
                                then clears every tag and permission entry in 256 cycles and fetches the
                                key again from the ring side; requests and commands wait until both end
``ring_rst_n``  4 ring_clk      clears KEY0 to KEY3, the committed key and key valid; the core keeps
                cycles          serving with the key that it holds
=============== =============== ==========================================================================

No port accepts a transfer while the logic behind it is in reset. ``req_ready``,
``fill_ready``, ``rsp_valid`` and ``miss_valid`` are gated by ``rst_n`` itself, so
they fall as soon as it is asserted, and ``ring_rvalid`` likewise by
``ring_rst_n``. Inside, each reset is released two cycles of its own clock after
its port rises. The core then clears its SRAMs, so ``req_ready`` and
``fill_ready`` stay low for at least 258 cycles after ``rst_n`` rises. Ring
accesses in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises are
ignored (a read in them returns no ``ring_rvalid``); an access in the third
cycle is handled normally.

A core without a key takes the committed key at once, with no drain or flush.
A ring reset asserted while STATUS bit 1 is set leaves the core with its old key
or, if the core has already loaded the new one, with the new key.

9 Slice ports (``fhc_slice``)
=============================

The slice is hardened and placed four times. Its ports are listed in the
following table. Its reset is synchronous and comes registered from the top.

============================== ===== ===== =====================================================
Port                           Dir   Width Description
============================== ===== ===== =====================================================
``clk``                        in    1     core clock
``rst_n``                      in    1     synchronous reset, active low
``scan_en``                    in    1     scan shift enable
``test_mode``                  in    1     test mode
``scan_in``                    in    S     scan chain inputs, ``S = fhc_pkg::SLICE_SCAN_CHAINS``
``scan_out``                   out   S     scan chain outputs
``lookup_valid``               in    1     lookup valid
``lookup_ready``               out   1     lookup accepted; from a register through a compare
``lookup_fingerprint``         in    64    fingerprint
``lookup_context``             in    103   request context, laid out as header bits 102:0
``update_valid``               in    1     update valid
``update_ready``               out   1     update accepted; from a register
``update_command``             in    3     command code 0 to 4
``update_fingerprint``         in    64    fingerprint
``update_data``                in    120   handle data
``result_valid``               out   1     result valid
``result_ready``               in    1     result accepted
``result_status``              out   3     OK, STALE or ECC
``result_context``             out   103   request context of the lookup
``result_data``                out   120   handle data; 0 unless OK
``miss_valid``                 out   1     handle miss notice valid
``miss_ready``                 in    1     handle miss notice accepted
``miss_fingerprint``           out   64    fingerprint of the miss
``event_tag_corrected``        out   1     one-cycle pulse per corrected tag error
``event_tag_uncorrectable``    out   1     one-cycle pulse per uncorrectable tag error
``event_data_corrected``       out   1     one-cycle pulse per corrected data error
``event_data_uncorrectable``   out   1     one-cycle pulse per uncorrectable data error
``idle``                       out   1     no lookup, update, parked entry or result inside
============================== ===== ===== =====================================================

``update_ready`` is a register that rises in the cycle after ``update_valid`` is
first seen, when the slice can take the update, so an update takes at least two
cycles at the port. A caller raises ``update_valid`` without waiting for
``update_ready``. ``lookup_ready`` is high whenever the slice can take a
lookup, whether or not one is offered, and is low for the 256-cycle clear after
reset and after HANDLE_FLUSH.

A lookup that hits without contention is captured at the port in cycle 0 and
its result is valid at the port in cycle 6. The slice holds a result until
``result_ready``; it accepts a lookup only while it has room for the results
of every lookup it holds.
