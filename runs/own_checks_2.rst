.. ===========================================================================
   own_checks_2.rst
   The project's own checks on the final layouts of both levels
   ===========================================================================

=====================================
Own checks on both final layouts
=====================================

1 Run
=====

The project's own checks were run on the final layouts of record
``route_2.rst`` (the last build, with the top's port buffers kept):
``make fhc_slice-checks`` and ``make fhc_top-checks``, four threads. Flat
timing reads both whole sign-off runs' netlists and parasitics at each
corner (``signoff_fhc_slice_2`` and ``signoff_fhc_top_3``). Each
check was also run once on a bad input, and failed.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
     - Limit
   * - Utilization (own script), placed / final
     - 52.8% / 57.3%
     - 40.9% / 47.3%
     - 54% / 52% target, 62% most
   * - Die, core, aspect (width over height)
     - 107.1 x 170.1 um, 105.0 x 167.9 um, 0.63
     - 473.7 x 226.3 um, 471.6 x 224.1 um, 2.09
     - 1.6:1 / 2:1 by the plan
   * - Channels between slices
     -
     - 4.0 um
     - 12 um most
   * - Scan chains, longest
     - 28 chains, 244 flops (246 with the top's stages)
     - 70 own chains, 255; 112 slice chains through 224 stage flops
     - 256
   * - Spares: reach, share, mix
     - 36 clusters, 15.5 um, 1.85%, every kind in all 36
     - 101 clusters, 19.3 um, 1.92%, every kind in all 101; 268 four-input
       NAND and NOR gates within 20 um of the response queue and permission
       cache
     - 20 um, about 2%, 13 wide gates for the first A1 change
   * - SLVT share
     - 3.6% of 26,777 cells
     - 13.1% of 75,528 cells
     - 28%
   * - Clock tree at SS (own registers and SRAMs)
     - insertion 261.6 ps, skew 28.3 ps over 6,819 sinks
     - see flat timing
     - 350 / 80 ps
   * - Clock tree at SS, block-wide (flat)
     -
     - insertion 415.6 ps, skew 45.9 ps over 44,805 sinks (17,529 top at
       369.7 to 415.6 ps, 27,276 in the slices at 374.1 to 408.4 ps; 419
       ring-clock sinks apart)
     - 595 / 100 ps
   * - Flat timing, functional mode
     -
     - SS: setup +18.0 ps, hold +17.9 ps; TT: +128.0, +10.7; FF: +180.8,
       +4.5
     - 0
   * - Flat timing, shift mode
     -
     - SS: setup +580.7, hold +17.9; TT: +688.5, +10.7; FF: +745.5, +4.5
     - 0
   * - Reset X-check, RTL and final netlist
     - 9 control outputs known over 370 cycles
     - 5 control outputs known over 370 cycles
     - no X or Z after reset acts
   * - Scan shift through every chain (final netlist)
     - 28 of 28 chains
     - 182 of 182 chains, through the slices' netlists
     - every chain

The flat figures are from the whole sign-off run of the same layouts
(``signoff_fhc_top_3`` and ``signoff_fhc_slice_2``). Hold at FF is 4.5 ps
flat against 5.8 ps for the slice alone and 4.4 ps in the top's own run, within the
6 ps that the slice's hold margin keeps for this.

3 Bad inputs
============

Each check failed on its bad input::

   flat_timing FAIL: func slow: setup WNS -273.0 ps, ...        (core clock at 600 ps)
   spare mix  FAIL  0 of 1 clusters with every kind spare_0 lacks AOI/AO/XOR/inverter/scan flop
   scan_chains: 8 chains broken in the netlist                   (one SI swapped in a copy of the slice netlist)
   clock_tree FAIL, reset_xcheck FAIL, scan_shift FAIL           (own_checks_fhc_slice_1.rst)

The flat check's case is ``make flat_timing_case``, the floorplan check's is
``make check_floorplan_case`` (in CI); the hierarchical scan trace was run on
``build/fhc_top/checks/bad/slice_cut.v``, a copy of the slice netlist with
one scan input moved to the net five flops on, which broke chains 20 and 23
in each of the four slices.

4 Not checked
=============

The netlist simulations run on copies with the LVT and SLVT cells renamed
to RVT, whose logic is the same, since the kit has RVT models only. The
clock figures are the late arrival without derates. The flat check times
the SRAMs by their typical-only view, with the derates of the constraints.
