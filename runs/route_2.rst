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
     - +2.5
     - +5.3
     - 362.5 to 394.8, 32.3
   * - Global route, first setup pass
     - +28.1
     - +9.8
     -
     - +6.0
     - +6.5
     -
   * - Global route
     - +19.7
     - +9.6
     - 241.8 to 273.0, 31.2
     - +6.0
     - +6.5
     - 401.8 to 448.8, 47.1
   * - Final, extracted
     - +24.5
     - +7.2
     - 227.4 to 254.2, 26.8
     - +17.7
     - +6.2
     - 366.4 to 406.6, 40.2
   * - Final, shift mode (setup; hold at SS, FF)
     - +4,436.5
     - +27.2, +7.2
     -
     - +599.1
     - +19.8, +6.2
     -

The slices' clock pins sit at 140 to 143 ps at the top at SS, so with the
slice's own 227 to 254 ps its flops are clocked in step with the top's. The
detailed router left no fault on either level, and neither level has an
antenna fault by the router's check (the kit has no antenna rules). The top
synthesized to 47,373 cells.

4 Not checked here
==================

These figures are the flow's own, on its extraction; the sign-off runs and
flat timing across the hierarchy are recorded on their own.
