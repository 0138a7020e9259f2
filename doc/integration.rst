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
the hardened slice ``fhc_slice`` inside it. The top is about 456 x 214 um and
routes on M1 to M7; its supplies are joined on M7. Its ports, registers and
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
