..
   ===========================================================================
   fhc_slice_place_1.rst
   First placement of the slice with scan and spares
   ===========================================================================

===========================
fhc_slice first placement
===========================

1 Run
=====

The slice was placed for the first time with scan flops, chains, spare
clusters and taps, in the core of 1944 sites by 622 rows (104.976 x 167.94
um) with the four ways of SRAMs along the south edge. The package then held
SLICE_SCAN_CHAINS = 24. The setup and congestion reports of this run were
overwritten by later runs, so only the check report and the chain report are
quoted::

   utilization        pass  53.6% of 8043 um2 (target 54%, most 62%), width over height 0.63
   scan chains        FAIL  24 chains (clk 24), longest 291, scan_in[0] holds 290 flops; scan_in[1] holds 291 flops; scan_in[2] holds 291 flops
   spares             pass  34 clusters, farthest logic cell 14.3 um (most 20)

   domain     chains   needed  package    flops  longest
   clk        24           28       24     6976      291

2 Diagnosis
===========

Timing (+24 ps WNS at SS) and utilization met their targets, and the outline
was kept. The chains failed because the package fixed the number of scan
ports. The slice holds 6,976 scan flops, which need 28 chains of at most 256,
and 24 chains stitched at 290 and 291 flops. The top's first placement failed
the same way, with 36 core chains of up to 481 flops where 68 were needed.

3 Follow-up
===========

The package was changed to 28 slice chains, 68 core chains and 2 ring chains
(182 scan pins in all). The rerun is recorded in ``place_2.rst``.

The chain figures before and after the change are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Rerun
   * - Slice chains
     - 24
     - 28
   * - Longest slice chain
     - 291
     - 250
   * - WNS at SS (ps)
     - +24
     - +40.8
   * - Utilization
     - 53.6%
     - 53.9%

Hold and DRC were not measured.
