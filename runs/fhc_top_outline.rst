..
   ===========================================================================
   fhc_top_outline.rst
   Top outline trials at detailed placement
   ===========================================================================

=========================
fhc_top outline trials
=========================

1 Run
=====

The top was placed in four outlines from one netlist (43,800 cells after
synthesis, 224 scan stage flops, slice views from the slice's detailed
placement). Every outline keeps the slices in a row along the south edge, the
permission SRAMs in a west column 31 um wide and the scan pins on the east
edge. One more run placed outline A with routability-driven global placement.
Timing is at the SS corner after repair at detailed placement, and overflow is
the global router's count of tracks over the adjusted capacity (0.25 taken off
M2 to M7).

2 Results
=========

The outlines and their figures are listed below. Channels are the gaps
between neighbouring slices. Utilization is taken over the core less the
macros and their 2 um keep-outs.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Strip (um)
     - Channels (um)
     - Aspect
     - Utilization
     - WNS (ps)
     - Overflow (tracks)
     - Die above 100%
   * - A
     - 471.6 x 218.2
     - 46
     - 4.0
     - 2.15
     - 44.0%
     - +13.8
     - 13,329
     - 2.1%
   * - B
     - 471.6 x 224.1
     - 52
     - 4.0
     - 2.09
     - 40.3%
     - +11.7
     - 854
     - 0.1%
   * - C
     - 483.6 x 218.2
     - 46
     - 8.0
     - 2.20
     - 42.3%
     - +37.3
     - 15,534
     - 2.7%
   * - D
     - 471.6 x 212.2
     - 40
     - 4.0
     - 2.21
     - 51.4%
     - +6.4
     - 23,275
     - 4.0%
   * - A, routability-driven
     - 471.6 x 218.2
     - 46
     - 4.0
     - 2.15
     - 46.2%
     - -18.5
     - 24,168
     - 4.4%

These lines from the congestion reports show the difference between A and B
(full excerpt in ``fhc_top_outline_congestion.txt``)::

   -- outline A
   M4              718420        466019           64.87%             3 /  0 / 5854
   Tightest area (345.4, 202.9) (347.7, 205.2) um: 114% of what detailed routing can fill; 2.1% of the die is above 100%.
   -- outline B
   M4              788990        461442           58.49%             1 /  0 / 421
   Tightest area (334.0, 217.7) (336.3, 220.0) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

3 Diagnosis
===========

The overflow lies on the horizontal layers (M2, M4 and M6) of the strip,
between x = 320 and 380 um. There the buses along the strip, the fill and miss
ports and up to 168 scan nets from the east stage flops to slices 0 to 2 run
side by side. Wider channels (C) add no horizontal tracks and leave cells out of
reach of the spare clusters (29.5 um against 20), and a shallower strip (D)
doubles the overflow. Routability-driven placement packed the strip more
densely, added 4,000 cells and lost 32 ps. Only a deeper strip relieves the
horizontal layers.

4 Decision
==========

Outline B (8733 sites by 830 rows) was taken into ``flow/fhc_top.tcl``, and
the west and east pin ranges were stretched to 226.3 um. Its utilization of
40.3% stays below the target of 52%, and that miss is kept listed with its
cause. Detailed routing has not been run, so the overflow figures are
estimates only. Hold and DRC were not measured.
