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
A1) and ANDed with the registered result-space flag.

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
the four synchroniser flops has a synchronous reset and can be a scan flop.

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
about 21,000 synthesized cells and the function is kept. The top synthesizes to
about 47,500 cells with the slices as instances, of which the four hash lanes
are about 23,000 and the rest mostly the queues at both ends of the strip. Its
planned size of 18,000 is corrected accordingly: the lanes' state and handle
buffers alone hold 5,400 flops. The slice lies well within its ceiling of 52,000 cells. The top exceeds its
ceiling of 36,000 cells and stays within the 1.5 times that the sign-off size
check allows a synthesized netlist. The whole block is about 129,000
synthesized cells against the estimate of 122,000.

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

6.2 Top
-------

The top's die is 473.7 x 226.3 um (2.09:1) with the four slices in a row along
the south, 4 um apart, and a strip 52 um deep along the north. West pins (``req_``,
``rsp_``) lie within the strip's part of the west edge, the fill, miss and ring
pins and the clock on the north edge, and the scan pins on the east edge.
Request ingest and the response queue stand against the west pins and the lanes
beside them; dispatch, the result merge and the fill router run along the strip
above the slices' port edges. The four permission SRAMs stand in a column west of
slice 0, because in the strip they blocked the buses that cross it (section 6.3).

6.3 Utilization of the top
--------------------------

Utilization counts standard cells (taps and spares in, fill and decap out) over
the core less macros, slices and their keep-outs. The strip's depth is set by
the buses that cross it, not by the cells, so the top cannot reach its target of
52% without congestion. The outlines tried at placement are recorded in
``runs/fhc_top_outline.rst``. The plan's strip of 46 um placed at 44.0% with
13,329 tracks of global-route overflow, and a 40 um strip at 51.4% with 23,275.
A 52 um strip gives 40.3% with 854, and was taken. The miss stays listed with
its cause.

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
All scan pins of the top stand on its east edge, up to 440 um from a chain's
region, so each top chain starts and ends on the flop nearest its two ports and
the long hops run between flops, with a whole cycle. The ring domain's chains
take ``scan_in[68]`` and ``[69]`` and are timed on ``ring_clk``.
The chain counts follow from the flop counts: 28 chains a slice, 68 in the top's
core domain and 2 in the ring domain, 182 ``scan_in`` and ``scan_out`` pins in
all. Each slice chain passes a plain flop in the top at both ends, beside the
east scan pins. The four flops of the reset synchronisers stay off the chains.

Spare clusters of about 2% of cell area (NAND and NOR of two to four inputs, AOI
and AO, XOR, AO22 with an inverter in place of a mux, inverters and scan flops)
are placed after global placement so that every logic cell is within 20 um of
one. At the top the clusters also reach the block's and the SRAMs' pins, where
repair adds port and hold buffers after the spares. The clusters along the response path carry four-input NAND and NOR gates for
the first A1 change, a 32-bit zero detect of about 13 gates.

A1 is a metal-only respin from the A0 database with two changes, each under 30
spare gates. The first maps gid 0 to the anonymous gid under root squash, by
widening the select of the effective-gid multiplexer in the permission cache
(``gid_select``). The second moves the slice's lookup-ready threshold from 0 to
2, by changing the compare on the registered free count.

9 Verification
==============

The reference model (``model/fhc_model.py``) and the protocol models
(``model/murphi``) come first. The top and slice testbenches are self-checking
and written from the interface datasheet. The top bench's workload run prints
``FIGURE lookup_interval_32b_cycles`` and ``FIGURE lookup_interval_128b_cycles``,
and the slice bench prints ``FIGURE hit_latency_cycles``.

The A1 changes are checked when the respin is built, by the same benches run
on the A1 RTL with these cases added: the slice's ``lookup_ready`` falls at two
free tracker entries, two holds in one slice proceed with every other entry
parked by misses, and root squash maps gid 0 to the anonymous gid (the top
bench's ``+a1`` option).
