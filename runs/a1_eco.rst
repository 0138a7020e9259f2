.. ===========================================================================
   a1_eco.rst
   A1 metal-only change of both levels from spare gates
   ===========================================================================

==========================================
A1 metal-only change from spare gates
==========================================

1 Change
========

A1 respins the closed A0 layouts in metal only, with two functional changes
of the RTL. Each is made from spare gates placed at A0, by stage
``flow/7_1_eco.tcl`` with the level's settings in ``flow/fhc_slice_eco.tcl``
and ``flow/fhc_top_eco.tcl``. The changes are listed in the following table.

=========== ===================================== ==========================================================
Level       Signal                                A1 function
=========== ===================================== ==========================================================
fhc_slice   ``lookup_ready``                      ``(tracker_free_count > 2) && lookup_open_q`` (was ``> 0``)
fhc_top     ``gid_select`` (permission cache)     ``all_squash || (root_squash && gid == 0)`` (was ``all_squash``)
=========== ===================================== ==========================================================

The settings write each change as spare gates on named registers (only QN
is available, so the patch reads inverted bits). The stage finds where the
patch connects by comparing cones: the A0 netlist and a synthesis of the A1
RTL are simulated bit-parallel on 6,144 random vectors, register states and
ports shared by name, and a load pin of the old logic is rewired where
feeding it from the patch brings every differing endpoint to the A1
function and changes no other. A quarter of the vectors hold the change's
case (``gid == 0`` under root squash), which random words almost never give.
The combined rewiring is simulated again over all endpoints before any edit.

Each patch gate takes a free spare (output open, every input on a tie
cell) of its master. Places are first drawn to the weighted mean of what a
gate connects, then improved by moves and swaps that shorten the longest
wire path from a register through the patch to a load. The touched nets lose
their wires and are routed again by incremental global routing and detailed
routing. No cell is added, moved or resized and fill is not touched. The tie
cells stay, still holding the spares left over; their nets are routed again
without the pins that were taken.

2 Spare gates
=============

The figures below are of the final A0 layouts (commit ``8edf3af``) and the
stage of commit ``635cb61``, run by ``make fhc_slice-a1 fhc_top-a1``. The
slice's change took four gates from three clusters, as the following table
lists. The old driver of the ready net now has an open output, and the
patch's last gate drives that net instead.

=========== ======================= ============= ======== ==================
Signal      Master                  Spare         Cluster  Place (um)
=========== ======================= ============= ======== ==================
low_pair    NOR2x1_ASAP7_75t_R      spare_20_3    spare_20 54.76, 141.34
high_any    NAND3x1_ASAP7_75t_R     spare_20_1    spare_20 53.54, 141.34
short       NOR2x1_ASAP7_75t_R      spare_21_3    spare_21 52.70, 159.16
ready       NOR2x1_ASAP7_75t_R      spare_29_3    spare_29 75.76, 159.97
=========== ======================= ============= ======== ==================

The top's change took 14 gates from four clusters, as the following table
lists. The layout's select logic reads the complement of ``gid_select`` (pin
``_069488_/C``, an OR3 ahead of the 32 gid multiplexers), so the patch ends in
an inverter. Seven of its 34 inputs read a repair buffer's copy of their
register rather than the register's QN: the first route of this layout
loaded the QN of ``s3_fields_q[67]`` and ``[73]`` past the slew limit
(0.342 ns at SS against 0.32), which the A1 top's first whole run found
(``electrical``), and the buffered copies mend it.

=========== ======================= ============= ======== ==================
Signal      Master                  Spare         Cluster  Place (um)
=========== ======================= ============= ======== ==================
nibble0     NAND4xp75_ASAP7_75t_R   spare_14_2    spare_14 25.65, 139.72
nibble1     NAND4xp75_ASAP7_75t_R   spare_14_16   spare_14 26.89, 141.07
nibble2     NAND4xp75_ASAP7_75t_R   spare_14_17   spare_14 27.81, 141.07
nibble3     NAND4xp75_ASAP7_75t_R   spare_15_17   spare_15 27.97, 162.94
nibble4     NAND4xp75_ASAP7_75t_R   spare_14_15   spare_14 26.14, 141.07
nibble5     NAND4xp75_ASAP7_75t_R   spare_5_26    spare_5  22.57, 141.62
nibble6     NAND4xp75_ASAP7_75t_R   spare_14_18   spare_14 24.62, 141.07
nibble7     NAND4xp75_ASAP7_75t_R   spare_5_13    spare_5  21.98, 140.53
zero_low    NOR4xp75_ASAP7_75t_R    spare_14_12   spare_14 27.38, 140.81
zero_high   NOR4xp75_ASAP7_75t_R    spare_14_13   spare_14 24.14, 140.81
root        INVx2_ASAP7_75t_R       spare_12_10   spare_12 25.60, 97.61
squash_n    NAND3x1_ASAP7_75t_R     spare_14_1    spare_14 24.98, 139.72
select      NAND2x1_ASAP7_75t_R     spare_14_0    spare_14 24.30, 140.00
select_n    INVx2_ASAP7_75t_R       spare_14_10   spare_14 26.57, 140.81
=========== ======================= ============= ======== ==================

The nets routed again are listed in the following table (every net by name
in ``build/a1/<level>/reports/7_1_eco.rpt``). Both detailed routes ended with
no violation, no antenna fault and no wiring fault.

=========== ===== ============================================================
Level       Nets  Kinds
=========== ===== ============================================================
fhc_slice   13    5 count registers' QN and one more input net, 3 patch
                  nets, ``net3694`` (the ready net), 3 spare tie nets
fhc_top     53    inputs of the patch (register outputs or their buffered
                  copies), 14 patch nets, the rewired select net, 4 spare tie
                  nets
=========== ===== ============================================================

3 Timing of the changed paths
=============================

Timing was read in the stage, before the change on A0's own parasitics and
after it on the extracted A1 wires, setup at SS and hold at FF. "Through
the change" is the worst path through the rewired pin (A0) or the patch's
output net (A1). "Changed endpoints" is the worst path into the endpoints
whose function changes (8 in the slice, 30 in the top). The figures are
listed in the following table, in ps.

=========== ======================= ============ ============ ============ ============
Level       Paths                   Setup before Setup after  Hold before  Hold after
=========== ======================= ============ ============ ============ ============
fhc_slice   through the change      189.0        113.4        54.0         76.5
fhc_slice   changed endpoints       64.4         64.3         23.4         24.1
fhc_top     through the change      407.8        249.5        129.3        122.0
fhc_top     changed endpoints       204.9        201.3        28.9         37.5
=========== ======================= ============ ============ ============ ============

The whole A1 slice reads setup 29.0 ps and hold 10.4 ps in the stage, and the
top 12.4 ps and 7.5 ps, as A0 did.

4 Checks
========

The checks are listed in the following table. The whole sign-off runs of both
A1 levels are those of the release run (``release_1.rst``).

========================================= ============================================ ===================================
Check                                     Command                                      Result
========================================= ============================================ ===================================
Slice A1 netlist against A1 RTL           ``make a1-equiv-fhc_slice``                  equivalent
Slice A0 netlist against A1 RTL           ``make a1-equiv-a0-fhc_slice``               proven different, as required
Top A1 netlist against A1 RTL             ``make a1-equiv-fhc_top``                    equivalent (slices as black boxes)
Top A0 netlist against A1 RTL             ``make a1-equiv-a0-fhc_top``                 no answer within 2,400 s: a miss
A1 case on the top's gate netlists        ``make a1-gate-fhc_top``                     A0 48 of 321 wrong, A1 none
Cone comparison on a wrong patch          ``make a1-eco-case``                         rejected, as required
Base layers, A1 against A0, below M1      ``make base_layers-fhc_slice``, ``-fhc_top`` no difference (17 layers)
Slice whole sign-off run                  ``make signoff-fhc_slice-a1``                SIGNOFF PASS, 29 passed
Top frozen, electrical, slack             ``signoff run ... --only``                   pass (after the slew mend)
========================================= ============================================ ===================================

The slice's whole run (``--record``) passed frozen with no change in ports,
pins, outline, placement, base layers or clock tree and 13 nets rerouted, with
setup +32.6 ps and hold +9.9 ps, as A0. No frozen exception was needed in
either level, so the configurations list none.

5 Open items
============

- The equivalence checker finds neither a proof nor a trace for the top's A0
  netlist against the A1 RTL within its budget (``make a1-equiv-a0-fhc_top``
  fails, and stays out of ``make signoff``). The difference is shown at gate
  level instead: the top bench's A1 squash case answers 48 of 321 requests
  wrong on the A0 netlists and none on A1's.
- The A1 slice's ``lookup_ready`` leaves the slice later than A0's, and the
  A1 top is timed with the A1 slice's views.
