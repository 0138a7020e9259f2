.. ===========================================================================
   route_2.rst
   Both levels to GDS: the top's clock tree, routing and final stages
   ===========================================================================

====================================
Both levels from synthesis to GDS
====================================

1 Run
=====

Both levels were taken from synthesis to their final databases and GDS in the
default build folder, eight threads a step (``make THREADS=8 fhc_slice-final``,
then ``make THREADS=8 fhc_top-final``). The top now has the clock tree,
repair, routing, fill and final stages that the slice had, reads the routed
slice's views (each corner's into its own scene), and its GDS holds the
slice's GDS in each slice instance. The slice flow took 1 min 11 s from
synthesis to its views; the top from synthesis to GDS took 2 min 7 s, of
which detailed routing took 31 s.

A rebuild of the slice in a second folder gave the same DEF, netlist and
views, byte for byte. Its GDS differed only because the writer stamped the
date into it; the merge now writes no timestamps.

2 What was found and changed
============================

The top was first routed globally from a placement that had met setup with
ideal clocks, and missed setup by 150 to 220 ps. Each cause below was read
from the paths (``report_failing_paths``) and the repair logs.

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
     - Effect at global route
   * - Scan chains of far regions ended on a flop up to 440 um from their
       east ``scan_out`` port, through 16 buffers (-153 ps).
     - Each top chain starts and ends on the flop nearest its two ports, so
       the long hops run between flops, with a whole cycle.
     - scan outputs met
   * - The limits repair that followed the timing repairs (to mend the held
       scan nets) buffered again, for sharper edges, 6,700 nets that setup
       repair had just cleared of buffers. A second setup repair from the saved
       database went from -178 ps to -0.7 ps.
     - The limits repair, held nets included, runs first; the held nets'
       trees are set dont_touch during the timing repairs.
     - -158 ps became -0.9 ps
   * - Setup repair stopped where 1% of the period was worth 2.7% of area
       (RSZ-9933), with the top's core at 40%.
     - The price is 10% of area for 1% of the period at global route, and a
       second setup pass runs on the routes that the first left.
     - -31 ps became +6.0 ps
   * - Nets of 60 um or more were routed on M4 to M7, to cut the delay of the
       buses along the strip. On the same placement, global route started 73
       ps worse with them and ended level.
     - Taken out again.
     - none
   * - Three M4 spacing faults at the permission SRAMs' top pins, each 48 nm
       from the next SRAM's obstruction.
     - The SRAMs stand a row (0.27 um) apart, as the slice's stacked SRAMs do.
     - 0 router faults
   * - The ring domain's two scan chains were timed against ``clk``, so in
       shift mode their 5 ns budget met the 888 ps bound between the clocks
       (-4,596 ps); ``rst_n``, which gates four outputs, had 888 ps against
       their 5 ns output budget (-4,492 ps).
     - Those ports are timed on ``ring_clk``; in shift mode ``rst_n`` has one
       shift period.
     - shift setup +599 ps
   * - The first whole sign-off run of the top (``signoff_fhc_top_1``) found a
       VDD-VSS short and 27,000 M4 faults: the slice's via
       ``VIA45_1_2_58_58`` (M4 of 120 x 96 nm) had replaced the top's via of
       that name (104 x 24 nm) in the merged GDS.
     - The merge renames the block's via cells after the block.
     - none on timing
   * - Port buffers and hold buffers at the permission SRAMs' pins stood up
       to 39 um from a spare cluster, since they come after the spares.
     - At the top the clusters also reach the block's and the SRAMs' pins.
     - farthest cell 19.0 um

The table below is from the build after all of these changes.

3 Results
=========

Setup is at SS and hold at FF. Insertion is the midpoint of early and late
arrival at the level's own flops and SRAMs (the slices' clock pins are not
counted at the top), and spread is the largest difference between two of
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup (ps)
     - Slice hold (ps)
     - Slice insertion, spread (ps)
     - Top setup (ps)
     - Top hold (ps)
     - Top insertion, spread (ps)
   * - Repair behind the tree
     - +32.4
     - +6.9
     - 232.2 to 260.0, 27.8
     - +2.2
     - +4.8
     - 352.5 to 381.2, 28.7
   * - Global route, first setup pass
     - +28.1
     - +9.8
     -
     - +7.8
     - +6.4
     -
   * - Global route
     - +19.7
     - +9.6
     - 241.8 to 273.0, 31.2
     - +7.8
     - +6.4
     - 382.5 to 428.5, 46.0
   * - Final, extracted
     - +24.5
     - +7.2
     - 227.4 to 254.2, 26.8
     - +15.6
     - +4.9
     - 356.8 to 394.2, 37.4
   * - Final, shift mode (setup; hold at SS, FF)
     - +4,436.5
     - +27.2, +7.2
     -
     - +604.3
     - +18.2, +4.9
     -

The slices' clock pins sit at 145 to 148 ps at the top at SS, so with the
slice's own 227 to 254 ps its flops are clocked in step with the top's
(372 to 402 ps against 357 to 394 ps). The
detailed router left no fault on either level, and neither level has an
antenna fault by the router's check (the kit has no antenna rules). The top
synthesized to 47,373 cells.

4 Not checked here
==================

These figures are the flow's own, on its extraction; the sign-off runs and
flat timing across the hierarchy are recorded on their own.
