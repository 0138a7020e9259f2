..
   ===========================================================================
   integration.rst
   Notes for integrating Nules-FHC into the DPU
   ===========================================================================

=======================
Nules-FHC integration
=======================

1 Block
=======

Nules-FHC is delivered as the hardened top ``fhc_top`` with four placements of
the hardened slice ``fhc_slice`` inside it. The top's die is 473.742 x
217.62 um and it routes on M1 to M7. Its supplies are joined on M7. Its ports, registers and
behaviour are given in the interface datasheet (``interface.rst``) and its
structure in the design specification (``specification.rst``).

2 Views
=======

The hand-off views are built by ``make`` from the committed sources. They are
listed in the following table; ``make fhc_slice-handoff`` gathers the slice's
set, with checksums, in ``build/fhc_slice/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Netlist
     - ``build/LEVEL/6_final.v``
     - scan inserted, spares tied
   * - Layout
     - ``build/LEVEL/6_final.gds``
     - with the slice's GDS merged at the top
   * - Abstract
     - ``build/LEVEL/views_final/LEVEL.lef``
     - pins and obstructions (slice)
   * - Timing models
     - ``build/LEVEL/views_final/LEVEL_CORNER.lib``
     - slice; one run a corner, from an SDC without driving cells, on the extracted wires
   * - Parasitics
     - ``build/LEVEL/6_final.spef``
     - 
   * - Constraints
     - ``constraints/LEVEL.MODE.sdc``
     - ``func`` and ``shift``

The SRAM macros have a typical timing view only, so every figure that rests on
them is an estimate, and they are derated by 10% in every mode.

3 Clocks and resets
===================

``clk`` (1.125 GHz) and ``ring_clk`` (100 MHz) are asynchronous. The block's
insertion delay from the ``clk`` pin is at most 595 ps and its skew at most
100 ps, to match the protocol engine and fabric trees. The west ports are
budgeted at 355 ps each way and the north fill and miss ports at 445 ps, both
from the mean clock arrival at the block's registers. The ring port is budgeted
at 5 ns on ``ring_clk``.

Both resets may be asserted at any time and must last at least 16 ``clk`` cycles
(``rst_n``) and 4 ``ring_clk`` cycles (``ring_rst_n``). The core takes at least
258 cycles after ``rst_n`` rises before it accepts requests or commands, and the
ring port ignores accesses in the first two ``ring_clk`` cycles after
``ring_rst_n`` rises.

4 Firmware rules
================

The block relies on firmware for the following rules.

* Every handle miss notice is answered with HANDLE_FILL or HANDLE_STALE of its
  fingerprint. Parked lookups wait until then.
* HANDLE_INVALIDATE_HOLD is not used on A0, where it can deadlock a slice. On
  A1 at most two holds per slice (fingerprint bits 1:0) are unreleased at a time.
* During a key change, firmware answers miss notices of the old key until
  STATUS bit 1 of the ring registers falls.
* Permission notices may be dropped when four keys are outstanding; the drops
  are counted in NOTICE_DROP.

5 Test
======

In shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1 and
every clock gate is open. The block has 182 chains of at most 256 flops, one
clock domain each: bits 67:0 are the top's ``clk`` chains, 69:68 its
``ring_clk`` chains, and each slice's 28 chains follow in slice order. The four
reset-synchroniser flops are not on any chain.

The pins of the top's own chains, ``scan_en`` and ``test_mode`` are on the east
edge. The pins of each slice's chains (``scan_in`` and ``scan_out`` 70 to 181)
are on the north edge, over the 12 um at the east end of that slice. The other
edges are as the interface datasheet gives them: requests and responses on the
west, fill, miss, ring, clock and reset on the north. The fill pins lie over
the middle of the north edge, from x = 132 to 312 um.

6 Hand-off sets
===============

Each revision is handed off as one folder a level, ``build/handoff/A0/LEVEL``
and ``build/handoff/A1/LEVEL``, written by ``make handoff`` (or
``handoff-A0`` and ``handoff-A1`` alone) and never committed. A0 is taken from
the first layouts in ``build/LEVEL``. A1 is the metal-only respin of them,
taken from the ECO stage's results in ``build/a1/LEVEL`` after the make
targets ``fhc_slice-a1`` and ``fhc_top-a1``. The results are copied and compared with their sources before
a set is written, so a rebuild that lands during the copy stops the hand-off.
The top's set is refused unless the top was built on the slice views that the
slice's set of the same revision holds. A1 must keep every layer of A0 below
M1, which ``make base_layers-fhc_slice`` and ``base_layers-fhc_top`` check by
XOR (run record "Base layers of A1 against A0").

Every set holds the files in the following table, named after its level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Database, layout
     - ``LEVEL.odb``, ``LEVEL.def``
     - final stage of the layout flow (A1: the ECO stage); the database is
       the layout tool's own format
   * - GDS
     - ``LEVEL.gds``
     - final DEF merged with the kit's cell GDS; the top holds the slice's GDS
       of the same revision, the SRAMs stand as their LEF abstracts
   * - Abstract
     - ``LEVEL.lef``
     - written in the slow-corner session of the timing views
   * - Timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one layout-tool session a corner, on the final database and its SPEF,
       from the functional constraints without ``set_driving_cell``
       (``LEVEL_views.sdc``); the top's session of each corner reads the
       slice's model of that corner
   * - Netlist
     - ``LEVEL.v``
     - final stage, scan inserted, spares tied
   * - Parasitics
     - ``LEVEL.spef``
     - one extraction with the kit's RC rules, for every corner
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - functional and shift modes, as committed
   * - Checksums, notes
     - ``SHA256SUMS``, ``NOTES``
     - written with the set

The slice's views are the final views of its own flow. The top's are written
for the hand-off by the same view script with the top's settings.

Only one extraction can be made. The kit's RC rules hold a single model, and
the layout tool extracts one model of the rules a run, so one SPEF serves the
slow, typical and fast corners and the parasitics carry no corner spread. The
sign-off runs' three corner SPEF files are likewise one extraction.

The SRAMs have a typical timing view only, which is read at every corner with
a cell-delay derate of 0.90 early and 1.10 late. The figures in the following
table rest on that view and are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimated part
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - arcs of paths that start or end at an SRAM pin
   * - Setup slack at SS, hold slack at FF, flat timing
     - paths to and from the SRAMs
   * - Insertion delay and skew at SS and FF
     - latency at the SRAMs' clock pins, whose load is the typical view's
