..
   ===========================================================================
   place_2.rst
   Rerun of both levels with scan stage flops
   ===========================================================================

==========================================
Placement rerun with 182 scan chains
==========================================

1 Run
=====

Both levels were run from synthesis through detailed placement, the slice
first, after three changes in the RTL. The package gives 28 chains a slice, 68
core chains and 2 ring chains. The top passes each slice chain through one
plain flop at each end (``slice_scan_in_stage_q`` and
``slice_scan_out_stage_q``), and its hash lanes are smaller (about 43,800
cells after synthesis).

The flow was changed to match. The stage flops are kept as plain flops at the
scan swap and stay off the top's chains. After global placement each is moved
beside its east scan pin, with the buffers between them, and detailed
placement legalizes it there. A slice chain may hold at most 254 flops, so
that with the two stage flops it stays within 256, and the placement check
adds the stage flops to the slice's longest chain at the top. The slice views
are now written in a session of their own from the constraints without
``set_driving_cell``, from detailed placement for the top's flow and from
global placement (``views_early``) for the early check in CI.

2 Results
=========

The figures of the first placements and of this rerun are given below. WNS
and TNS are at SS after repair at detailed placement, overflow is the global
router's count of tracks over the adjusted capacity, and IR is the worst
static drop of VDD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, first
     - Slice, rerun
     - Top, first
     - Top, rerun
   * - WNS (ps)
     - +24
     - +40.8
     - -75
     - +11.7
   * - TNS (ps)
     - not kept
     - 0
     - not kept
     - 0
   * - Utilization
     - 53.6%
     - 53.9%
     - 43.5%
     - 40.3%
   * - Overflow (tracks)
     - not kept
     - 45
     - not kept
     - 854
   * - Chains
     - 24
     - 28
     - 36 + 2
     - 68 + 2
   * - Longest chain
     - 291
     - 250 (+2 at the top)
     - 481
     - 255
   * - Spare clusters, farthest cell
     - 34, 14.3 um
     - 36, 15.0 um
     - 105, 15.8 um
     - 97, 18.9 um
   * - IR drop
     - not kept
     - 0.52%
     - not kept
     - 1.11%

The top's rerun uses outline B of ``fhc_top_outline.rst``, whose strip is
6 um deeper. These lines come from the placement checks::

   scan chains        pass  28 chains (clk 28), longest 250 (most 254), one clock each
   spares             pass  36 clusters, farthest logic cell 15.0 um (most 20)
   scan chains        pass  70 chains (clk 68, ring_clk 2), longest 255 (most 256), one clock each
   stage flops        pass  112 slice chains through 224 stage flops, farthest 9.6 um from its port, longest 250 + 2 of 256
   spares             pass  97 clusters, farthest logic cell 18.9 um (most 20)

Spares take 2.01% of the logic area in the slice and 2.24% at the top. The
stage flops have at least 90 ps of slack into the slices (the run to slice 0
arrives at 590 ps), and the paths from the scan inputs 74 ps.

3 Worst paths
=============

Every group meets at SS with ideal clocks. The worst paths are set by logic
depth in the RTL, not by placement, and they are listed below for the RTL
owners.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Logic
   * - +11.7
     - ``u_permission_cache.u_sram2.u_macro`` (rd_out[46])
     - ``u_permission_cache.s2_syndrome_q[15]``
     - SRAM read at 240 ps, then 13 XOR and XNOR levels of the SEC-DED syndrome in the same cycle
   * - +11.9
     - ``u_permission_cache.s0_code_q[56]``
     - ``u_permission_cache.s1_word_q[127]``
     - inverter, AO32 select, a full adder as XOR3 (152 ps at 159 ps slew), 7 XOR levels
   * - +16.6
     - ``u_lane2.state_q[5]``
     - ``u_lane2.state_r1[54]``
     - 64-bit add of the SipHash round as a chain of OA21 and OA331 carry cells, then XOR
   * - +40.8 (slice)
     - ``u_data_sram0.u_macro`` (rd_out[73])
     - ``r4_syndrome_q[7]``
     - SRAM read at 240 ps, AO32 and AO221 way select, full adder, 9 XOR levels

The two permission cache paths and the slice path have under 50 ps for the
clock tree's skew, which is planned at 60 to 80 ps. Registering the SRAM read
data ahead of the syndrome, or splitting the syndrome over two stages, would
remove the risk.

4 Notes
=======

The top's own chain heads and tails are stitched by location and lie across
the strip, so the run to a scan pin on the east edge takes up to 429 ps
(``scan_out[31]``, 77 ps of slack). The slice flow through global placement,
with the early views, took 16 s from an empty build folder, the equivalence
proof of ``3_3_spares.v`` 19 s and the slice's early sign-off check 87 s, about
two minutes in all at four threads. Hold, the clock tree, detailed routing and
DRC were not run. Excerpts of the reports are in ``place_2_*.txt``.
