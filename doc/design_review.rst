..
   ===========================================================================
   design_review.rst
   Review findings on the plan and their resolution
   ===========================================================================

===================
Design review table
===================

1 Findings
==========

The plan was reviewed against the requirements before design work, a second
set of cases was worked through it later, and the protocol models added two
findings of their own. The area recovery plan of release 1.2 (queue depths,
clock gates in place of hold multiplexers, synthesis mapping and layout) was
reviewed against the requirements, the specification and the interface
datasheet; its findings are rows A1 to A6. Each finding that held is listed in the following table with its failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named as ``LEVEL:run`` (the plusargs ``+test=run`` of
that level's testbench). Model runs are those of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lookup one slot ahead of HANDLE_FILL of its missing fingerprint searched
       the tracker before the fill released, so it parked for ever and leaked an
       entry. Two lookups of one missing fingerprint one slot apart both sent a
       notice.
     - serious
     - The tracker is matched, allocated and released in S3 on its live entries,
       so the next operation sees the change. A fill overwrites the way that
       already holds its fingerprint.
     - slice pipeline model; ``fhc_slice:races``
   * - R2
     - With ready registered at both ends of the strip, four lookups reached a
       slice with one free entry and three were lost.
     - serious
     - Ready is a slice register (free count net of lookups in flight) through a
       compare, and the slice port is a plain valid/ready exchange.
     - ``fhc_slice:tracker`` (ready falls exactly at the threshold, nothing lost)
   * - R3
     - A tag scrub needed a write in the cycle of a younger lookup's read on the
       single-port macro, and a replayed lookup could loop on a stuck bit.
     - serious
     - No replay. Raw tag words are registered in S2 and corrected in S3; the
       correction is written back by an internal scrub in an update slot, one at
       a time.
     - ``fhc_slice:ecc_tag`` (single, double and stuck bits)
   * - R4
     - One toggle handshake for the key broke under a reset of one domain: the
       core copied a changing key, or never fetched one.
     - serious
     - Two four-phase handshakes (core fetch, ring commit) with the key held
       stable; both sides reset to idle; the core refuses requests until it
       holds a key.
     - ``fhc_top:reset_handshake``, ``fhc_top:reset_core``, ``fhc_top:reset_ring``
   * - R5
     - One scan pair cannot carry over 10,000 flops in chains of 256.
     - serious
     - ``scan_in`` and ``scan_out`` are buses sized from the first synthesis, one
       clock domain a chain, each slice's chains at its port edge.
     - chain check of the placement check script; scan shift simulation
   * - R6
     - The planned top leaves about 23,500 um2 free for a few thousand um2 of
       cells, 10 to 30% against the target of 52%.
     - serious
     - None that keeps every target. The figure is computed, three outlines are
       tried at placement, and a miss stays listed with its best figure.
     - top placement runs (``runs/``)
   * - R7
     - The top's registers alone fill its planned area.
     - serious
     - The top is sized from its first synthesis, with nothing padded or cut.
     - first synthesis run record
   * - R8
     - West-port nets crossed the permission SRAMs placed beside the west pins.
     - serious
     - Request ingest and the response queue stand against the west pins, the
       permission SRAMs east of them.
     - top global route at placement
   * - R9
     - A hot missing handle fills the tracker and stalls its slice until the fill.
     - moderate
     - None: the depth is the number of parked requests, as required. The stall
       and its recovery are specified and measured.
     - ``fhc_slice:hot``, ``fhc_top:hot_handle``
   * - R10
     - After PERM_INVALIDATE every request of a client sent a notice and handle
       notices waited behind them.
     - moderate
     - A table of four outstanding keys suppresses repeats; a notice that finds
       it full is dropped and counted.
     - ``fhc_top:permission``
   * - R11
     - The slice outline was sized from area before scan.
     - moderate
     - The outline is set from the first placement with scan, spares and taps.
     - slice placement run record
   * - R12
     - The first A1 change needs a 32-bit zero detect, over 30 two-input gates.
     - moderate
     - Spare clusters along the top's response path carry four-input NAND and
       NOR gates, bringing the change to about 13 gates.
     - spare-mix check of the floorplan script on the final layout, run
       ``own_checks_2`` (268 such gates within reach of the change)
   * - C1
     - A second fill reached S3 while the first fill's parked lookups were still
       leaving, one a cycle, and the tracker kept no fill data, so they could
       return the second fill's data.
     - serious
     - The fill's data and status stay in a release register, released entries
       stay occupied until they enter the result queue, and the slice takes no
       update until the last has left. Released results enter the queue only in
       slots not reserved for lookups in flight.
     - slice pipeline model; ``fhc_slice:release``
   * - C2
     - A scrub carrying the corrected tag wrote it after an invalidate or a
       replacing fill of that way, reviving a removed handle or putting an old
       tag on new data.
     - serious
     - A scrub carries only set and way, reads the word again and writes its
       correction only if it still has a single-bit error. The internal clear of
       a double-bit error checks the same way.
     - slice pipeline model; ``fhc_slice:ecc_tag``
   * - C3
     - A core reset during the ring's commit request, or a core that left reset
       before the ring, locked the key handshake.
     - serious
     - After a reset, a partner's request that is already high is a new request,
       and only a stale acknowledge is ignored until seen low.
     - ``fhc_top:reset_handshake``
   * - C4
     - Three outstanding holds in one slice of A1 wait at the update port in
       front of the fills that would release them.
     - moderate
     - Firmware may have at most two unreleased holds per slice on A1, counted
       by fingerprint bits 1:0 (interface section 5.4).
     - protocol message model (A1 configuration); A1 slice bench
       ``a1_tracker`` (two holds accepted with 14 entries parked by misses)
   * - C5
     - A double-bit error in a hot handle's data word answered ECC for ever, as
       the hit refreshed its way.
     - moderate
     - The error also queues an internal HANDLE_INVALIDATE of the fingerprint,
       so the next lookup misses and is refilled.
     - ``fhc_slice:ecc_data``, ``fhc_top:ecc``
   * - C6
     - A key commit during traffic left old-key lookups parked with old-key
       fingerprints, and firmware answered them STALE.
     - moderate
     - On a commit the core stops taking requests, drains every accepted
       request, clears every tag and then loads the key (interface section 7.3).
     - ``fhc_top:key_change``
   * - M1
     - Found by the pipeline model: a second HANDLE_FILL captured at the edge at
       which the first did its S3 overwrote the single release register while the
       first fill's parked lookups were still leaving.
     - serious
     - The update port also stays closed while a HANDLE_FILL or HANDLE_STALE is
       in S0 to S2, at most one cycle per fill.
     - pipeline model (``pipeline_drain``, and ``pipeline_overrun`` fails without
       the guard); ``fhc_slice:release``
   * - M2
     - Found by the pipeline model: the internal invalidate queued after a
       double-bit data error cleared a HANDLE_FILL of the same handle that
       reached S3 in between, so a later request missed.
     - moderate
     - The internal clear names the set and way and is dropped if an update
       writes that way after the lookup read it.
     - pipeline model (``pipeline_ecc``, and ``pipeline_erase`` fails without
       the guard); ``fhc_slice:ecc_data``
   * - A1
     - The fill router's command register and the response output register were
       to load through clock gates enabled by ``fill_accept`` and by
       ``take_queue``, which carry ``fill_valid`` and ``rsp_ready``. A gate's
       enable is checked a gate delay and a clock buffer ahead of its flops,
       more than the 37 ps by which release 1.1's worst setup path (from
       ``fill_valid`` into the fill router) met.
     - serious
     - Both registers keep their data multiplexers. The other gates take
       registered or internal enables only.
     - Synthesis of the top (44,912 cells); the top's sign-off run
       ``area_recovery_1`` (setup +24.1 ps at SS, worst path ``fill_key[0]``
       into the fill router)
   * - A2
     - The depths were first judged by the bench's ``hot_handle`` case, whose
       interleaved handles fall on several slices and leave the bound's worst
       case unexercised. In a case that sends every interleaved lookup to the
       hot handle's slice, a result queue of 2 gives 108 and 130 cycles (bounds
       93 and 118) where the bench case gave 84 and 99, and merge nodes of one
       entry give 117 and 129.
     - moderate
     - The result queue is cut to 7 and the merge nodes and response queue stay.
       The worst case gives 87 and 112 cycles at depths 8 and 7 alike. It is now
       a case of the top testbench's ``hot_handle`` run, which fails above the
       bound, and its figure has a goal at each revision.
     - Review probe of the worst case, seeds 1 to 5, A0 and A1;
       ``fhc_top:hot_handle`` worst case (``hot_handle_worst_recovery_cycles``,
       87 and 112 cycles at seed 11); bad case ``hot_handle_worst`` (merge nodes
       of one entry, 117 cycles)
   * - A3
     - The measured recovery of the interface datasheet (section 5.8) is the
       sign-off command's bench build, while the simulator's build of the same
       seed gives other figures (81 and 96 cycles at seed 11).
     - minor
     - Expressions that made two random draws took them in a different order in
       each build, so the hash key differed. The testbench now draws every
       value in a statement of its own, its port engine and reset pulses draw
       from generators of their own, and requests are queued at the falling
       edge. Both builds print 81 and 100 cycles at seed 11, and 87 and 112 in
       the worst case.
     - ``fhc_top:hot_handle`` and its worst case, in the sign-off bench build
       and the simulator
   * - A4
     - The script that tried depths rewrote only a depth of 8, so after the
       result queue was set to 7 its later runs of other result-queue depths
       used 7.
     - minor
     - The depth figures were taken again with a script that sets each depth
       by pattern and prints it; the chosen depths were measured before the
       change.
     - Review probe runs of the worst case
   * - A5
     - Gating ``victim_q`` (one bit a set, loaded at a run-time index) would put
       256 one-bit gates on the tree, each larger than the multiplexer it
       replaces.
     - minor
     - ``victim_q`` keeps its multiplexers; only groups of eight bits or more get
       gates.
     - Synthesis of the top
   * - A6
     - Every gate's test enable is ``scan_en`` or ``test_mode``, and
       ``test_mode`` stays high through capture, so logic whose only load is a
       gate enable (for example the ring key-word write decode) cannot be
       observed at capture. As multiplexers these loads were observed.
     - minor
     - None: the specification states no stuck-at coverage target, and the
       existing gates of the queues and lanes already work this way. Listed as
       a weakness of the test mode.
     - None
