.. ===========================================================================
   area_recovery_1.rst
   Area and power recovery of release 1.2, first pass
   ===========================================================================

===============================
Area recovery, first pass
===============================

1 Before
========

Release 1.1's synthesized and final netlists and its sign-off runs
(``release_3``) were classed by unit and cell kind with
``scripts/size_report.py`` and ``scripts/power_split.py``. The top's
synthesized netlist held 2,678 hold multiplexers and 4,660 inverters on the
flops' QN outputs beside its 17,944 flops. The four hash lanes held 22,456
cells, the permission cache 9,106 and the response queue 3,407. Power came
from the sign-off runs' per-instance report, with the activity that each run
simulates from the testbench's workload run (``power/instances.tsv`` and
``activity/activity.tcl`` of each run's folder), the SRAMs' stated power and,
at the top, each slice at its own run's figure. The slice drew 63.23 mW, of
which 57.32 mW were SRAMs, and the top 303.23 mW, of which 252.92 mW were the
four slices, 24.66 mW its SRAMs, 11.94 mW registers and 5.48 mW clock tree
buffers and gates. The SRAM figures rest on typical-only models and are
estimates.

2 Changes
=========

Three changes of different kinds were made and judged by the synthesized
counts of both levels and by both testbenches (every case at two seeds in
the simulator, and the top's ``workload`` and ``hot_handle`` cases at five
seeds and both revisions).

===================================================== ======== ======== ============================================
Change                                                Slice    Top      Result
===================================================== ======== ======== ============================================
Release 1.1                                           20,380   47,331
Queue depths at the block's rate (2, 1, 2)            \-       \-       recovery 146 / 154 cycles, slice bench fails
Result queue 7, merge nodes 2, response queue 8       19,998   47,359   taken; figures unchanged
Clock gates on 2,678 hold-multiplexer bits            19,998   44,629   fill and response registers' enables late
Fill and response registers back on multiplexers      19,998   44,912   taken (review finding A1)
High effort with an area goal in synthesis            19,656   42,695   taken; layout estimate meets the clock
===================================================== ======== ======== ============================================

The depth trials and their figures are listed in the specification's
section 5.5. Dropping the keep-register policy of synthesis saved only 541
cells and was not taken. The top stays above 36,000 cells, and its pending
row carries the best figure.

3 Layout on release 1.1's outlines
==================================

Both levels were laid out again from the new netlists on release 1.1's
outlines and settings, eight threads, in the working folder (slice 1.8
minutes, top 4.7 minutes). The flow's own timing of the final layouts and
the size reports are listed in the following table.

=============================== ================ ================ ================ ================
Figure                          Slice, before    Slice, after     Top, before      Top, after
=============================== ================ ================ ================ ================
Utilization (floorplan check)   56.3%            54.6%            52.3%            48.8%
Setup at SS (flow)              +32.6 ps         +36.4 ps         +27.8 ps         +17.6 ps
Hold at FF (flow)               +9.9 ps          +8.7 ps          +7.1 ps          +1.2 ps
Router faults                   0                0                0                0
Placed cells                    25,463           24,743           66,445           58,617
Setup and limit repair          2,336            2,078            11,099           9,703
Hold buffers                    1,382            1,490            5,837            3,177
Clock tree cells                488              506              1,276            972
=============================== ================ ================ ================ ================

The block places 157,589 cells against 168,297 before and its estimate of
about 122,000.

The top's repair cells and hold buffers are classed by the nets and units
that they sit on with ``scripts/repair_cells.py --compare``, release 1.1's
final top (before) against this layout (after). The largest classes and the
totals are listed in the following table. The repair-cell total counts port
buffers with the repair cells, as in the outline records.

=================================== ====== ====== ======
Class                               Before After  Change
=================================== ====== ====== ======
Within the permission cache         2,162  369    -1,793
Fill update bus to the slices       1,179  1,371  +192
Scan enable                         1,019  968    -51
High fan-out within one unit        933    794    -139
Request ingest to the lanes         753    821    +68
Dispatch launch to the slice queues 660    713    +53
Within the hash lanes               605    506    -99
Strip bus from slice 2              212    595    +383
Strip bus from slice 0              232    433    +201
To or from the permission cache     412    297    -115
Within the result merge             290    34     -256
Reset                               263    65     -198
Repair cells, all                   12,181 10,853 -1,328
Hold buffers, scan shift            3,192  1,630  -1,562
Hold buffers, functional            2,645  1,547  -1,098
=================================== ====== ====== ======

The permission cache's own class fell most, since its notice-queue keys, key
rows and stage registers now load through gates instead of multiplexers fed
back across the strip. The hold buffers fell on both the scan-shift and the
functional paths, but no layout change was made for their known causes (the
lanes' spread over the strip, the ports' minimum input delay of 0 and the
notice queue's place), so how much of the fall comes from the new clock
gates' leaves and how much from placement has not been traced.

4 Sign-off of the new layouts
=============================

``make signoff SIGNOFF_FLAGS="--record -j 9" SIGNOFF_THREADS=8`` ran in the
working folder on these layouts (started 14:45 UTC). The verdicts are
listed in the following table.

============== ==============================================================
Level          Result
============== ==============================================================
fhc_slice      SIGNOFF PASS, 28 passed; setup +46.4 ps, hold +8.5 ps; 63.20 mW
fhc_top        SIGNOFF PASS, 29 passed; setup +24.1 ps, hold +0.1 ps;
               hot-handle recovery 55 cycles (goal 93); 299.55 mW
fhc_slice-a1   SIGNOFF PASS, 29 passed (frozen included); setup +46.4 ps,
               hold +8.5 ps
fhc_top-a1     SIGNOFF FAIL, 29 passed, electrical failed; setup +24.0 ps,
               hold +1.0 ps; recovery 95 cycles (goal 118)
============== ==============================================================

The scripted A1 change ran on the new A0 databases unchanged: 4 spare gates
in the slice (13 nets rerouted) and 14 in the top. The A1 top fails on slew
at SS in both modes, with four pins over 0.32 ns:

::

    fail slew/func/SS: 4 pins over; worst spare_21_0/A 0.3473 ns (at most 0.32),
        rebuffer2542/A 0.3441 ns (at most 0.32)

The two worst pins are the input of the spare NAND2 ``spare_21_0``, the
change's ``select`` gate, and a repair buffer, ``rebuffer2542``. The nets
behind them were not traced in this session. Release 1.1's A1 top passed
this check with the same change, so the new A0's repair and placement
around the change's cluster are the place to look. The A1 top is the next
work.

The top's worst hold path at FF runs from ``req_data[180]`` into the request
ingest's spare register, which is now clocked behind a gate, so its capture
clock comes one gate later. Its margin of 0.1 ps is the run's hold slack;
hold repair worked to 6 ps on the flow's own parasitics. The worst setup
path runs from ``fill_key[0]`` into the fill router (+24.1 ps).

The final netlists of both A0 levels are proved equivalent to their RTL
(``make equiv-final-LEVEL``, the top's slices as black boxes). The slice's
own checks pass (reset X-check, scan shift of 28 chains, clock tree
insertion 258.9 ps and skew 25.3 ps). The project's own checks of the A0 top
pass for the outline, chains, spares
(2.22%, 17.5 um), SLVT share (7.8%), scan shift (182 chains), the reset
X-check and the block's clock tree (insertion 448.8 ps, skew 65.3 ps). Flat
timing across the hierarchy fails at FF in both modes, with hold at
-2.5 ps:

::

    u_request_ingest.spare_data[180]$_DFF_P_/D  273.03  270.53  -2.50 (VIOLATED)
    u_request_ingest.spare_data[165]$_DFF_P_/D  272.96  271.94  -1.02 (VIOLATED)

These are the paths from ``req_data`` into the request ingest's spare
register, which now has a gated clock. The gate delays the capture clock
against the port's minimum input delay of 0. The top's own sign-off run
reads +0.1 ps on the same path with its own extraction. The fix belongs to
the port-clocking item of the layout work (an early clock for the port
registers, or hold buffers on these bits by an ECO stage). Until then the
flat check stays failed.

On A1 the scripted change's netlists are proved equivalent to the A1 RTL at
both levels, the slice's A0 netlist is proved different from it, and the
top's A0 netlist fails the A1 case at gate level while the A1 netlist passes
it. The slice's base layers below M1 show no difference from A0 by XOR; the
top's comparison had not ended when this record was written. The A1 own
checks pass but for the same flat FF hold of -2.5 ps.

5 Outlines derived again
========================

The floorplan check of these layouts measures 4,380 um2 of cells in the
slice's 8,022 um2 of free core (54.6%) and 10,859 um2 in the top's
22,252 um2 (48.8%).

The slice needs 8,111 um2 of free core at 54%, 1.1% more than its present
core gives, so its outline stays at 107.1 x 170.1 um (1.59:1). The width is
set by the four SRAM columns and the height by the SRAM stack and the port
band, and one row less would raise the utilization to about 55.6%.

The top needs 20,883 um2 of free core at 52%. Each row of its core frees
127.3 um2, so 11 rows would have to go, which would leave a die of
473.7 x 214.7 um at an aspect of 2.21:1, beyond 2.2:1. The width is fixed by
the SRAM column, the four slices and their 4 um channels. At 2.2:1 the die
may be 215.3 um high, so 8 rows go (798 to 790). That gives 473.7 x 215.5 um
(102,073 um2) at an aspect of 2.198:1 and a utilization of 51.1%, which is
below the target because the aspect bounds the cut. A trial of that outline
is recorded in section 6.


6 Trial of the 790-row top
==========================

The top was laid out once more on the derived core of 790 rows, with four
threads in a build folder of its own and every other setting as before. It
routed with no router fault. The figures of both outlines are listed in the
following table.

=============================== ================ ================
Figure                          798 rows         790 rows
=============================== ================ ================
Utilization (floorplan check)   48.8%            52.4%
Width over height               2.18             2.20
Setup at SS (flow, final)       +17.6 ps         +15.5 ps
Hold at FF (flow, final)        +1.2 ps          +10.1 ps
Placed cells                    58,617           60,216
Hold buffers, scan shift        1,630            2,952
Hold buffers, functional        1,539            2,697
=============================== ================ ================

The smaller core meets the utilization target, but hold repair added 2,485
more buffers there, and their cause has not been traced. Neither outline has
been judged against the other at global route by its worst paths and
congestion map, and the 790-row layout has not been signed off. The
committed outline stays at 798 rows.
