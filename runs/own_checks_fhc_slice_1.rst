..
   ===========================================================================
   own_checks_fhc_slice_1.rst
   The project's own clock, reset and scan checks on the slice
   ===========================================================================

===================================
Own checks on the signed-off slice
===================================

1 Run
=====

Three of the project's own checks were run on the slice's final layout and
netlist (``make fhc_slice-checks``), and each was run once on a bad input.

2 Results
=========

The results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Clock tree, SS
     - insertion 264.1 ps (at ``u_data_sram0``), skew 30.2 ps over 6,811 flops and 8 SRAMs
     - 350 ps, 80 ps
   * - Reset X-check
     - 9 control outputs known over 370 cycles, RTL and final netlist
     - no X or Z after reset acts
   * - Scan shift
     - 28 chains shifted over 300 cycles (24 of 243 flops, 4 of 244)
     - every chain

Each check failed on its bad input::

   clock_tree FAIL: insertion 264.1 ps (limit 250.0), skew 30.2 ps (limit 25.0), 6819 sinks
   reset_xcheck FAIL: 14 unknown control samples over 370 cycles
   scan_shift FAIL: 2 of 28 chains do not shift

The limits were lowered for the first, one register's reset was dropped in a
scratch copy of the RTL for the second, and two flops' scan inputs were swapped
in a scratch copy of the netlist for the third.

3 Not checked
=============

The kit ships simulation models for its RVT cells only, so the netlist
simulations run on a copy with the LVT and SLVT cells renamed to RVT, whose
logic is the same. The clock figures are the tree's own delays at SS without
the derates, taking the late arrival. The top has not been run, and flat timing
across the hierarchy is not written yet.
