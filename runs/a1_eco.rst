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

The slice's change took four gates from three clusters, as the following
table lists. The old driver of the ready net (``remap4228``, AOI21) now has
an open output; the patch's last gate drives that net instead.

=========== ======================= ============= ======== ==================
Signal      Master                  Spare         Cluster  Place (um)
=========== ======================= ============= ======== ==================
low_pair    NOR2x1_ASAP7_75t_R      spare_19_3    spare_19 57.94, 130.00
high_any    NAND3x1_ASAP7_75t_R     spare_20_1    spare_20 53.49, 141.34
short       NOR2x1_ASAP7_75t_R      spare_20_3    spare_20 54.76, 141.34
ready       NOR2x1_ASAP7_75t_R      spare_21_3    spare_21 52.60, 159.16
=========== ======================= ============= ======== ==================

The top's change took 14 gates from six clusters, as the following table
lists. The layout's select logic reads the complement of ``gid_select``
(pin ``remap10527/B``, an OR2 ahead of the 32 gid muxes), so the patch ends
in an inverter. The same pin had read ``all_squash`` inverted (net
``net17833``), which keeps its other loads.

=========== ======================= ============= ======== ==================
Signal      Master                  Spare         Cluster  Place (um)
=========== ======================= ============= ======== ==================
nibble0     NAND4xp75_ASAP7_75t_R   spare_26_15   spare_26 74.41, 184.00
nibble1     NAND4xp75_ASAP7_75t_R   spare_21_2    spare_21 50.33, 173.75
nibble2     NAND4xp75_ASAP7_75t_R   spare_16_18   spare_16 31.70, 184.54
nibble3     NAND4xp75_ASAP7_75t_R   spare_16_2    spare_16 32.56, 183.19
nibble4     NAND4xp75_ASAP7_75t_R   spare_16_17   spare_16 34.94, 184.28
nibble5     NAND4xp75_ASAP7_75t_R   spare_22_2    spare_22 52.70, 183.19
nibble6     NAND4xp75_ASAP7_75t_R   spare_22_18   spare_22 50.65, 184.28
nibble7     NAND4xp75_ASAP7_75t_R   spare_16_15   spare_16 33.43, 184.28
zero_low    NOR4xp75_ASAP7_75t_R    spare_22_11   spare_22 53.08, 184.00
zero_high   NOR4xp75_ASAP7_75t_R    spare_22_13   spare_22 51.41, 184.28
root        INVx2_ASAP7_75t_R       spare_19_10   spare_19 29.81, 101.11
squash_n    NAND3x1_ASAP7_75t_R     spare_21_1    spare_21 48.63, 173.47
select      NAND2x1_ASAP7_75t_R     spare_21_0    spare_21 46.39, 173.47
select_n    INVx2_ASAP7_75t_R       spare_21_10   spare_21 50.38, 174.01
=========== ======================= ============= ======== ==================

The nets routed again are listed in the following table (every net by name
in ``build/a1/<level>/reports/7_1_eco.rpt``).

=========== ===== ============================================================
Level       Nets  Kinds
=========== ===== ============================================================
fhc_slice   13    5 count registers' QN and ``lookup_open_q``'s QN, 3 patch
                  nets, ``net3694`` (the ready net), 3 spare tie nets
fhc_top     54    32 gid QN nets, ``all_squash`` and ``root_squash`` QN,
                  ``net17833``, 14 patch nets, 5 spare tie nets
=========== ===== ============================================================

Both detailed routes ended with no violation, no antenna fault and no
wiring fault (``check_wiring``); the slice's route took 1.6 s and the top's
3.4 s.

3 Timing of the changed paths
=============================

Timing was read in the stage, before the change on A0's own parasitics and
after it on the extracted A1 wires, setup at SS and hold at FF. "Through
the change" is the worst path through the rewired pin (A0) or the patch's
output net (A1); "changed endpoints" is the worst path into the endpoints
whose function changes (8 in the slice, 30 in the top). The figures are
listed in the following table, in ps.

=========== ======================= ============ ============ ============ ============
Level       Paths                   Setup before Setup after  Hold before  Hold after
=========== ======================= ============ ============ ============ ============
fhc_slice   through the change      196.9        91.3         60.8         83.2
fhc_slice   changed endpoints       69.7         69.7         15.8         16.5
fhc_top     through the change      278.4        70.0         166.6        144.6
fhc_top     changed endpoints       143.2        70.0         27.9         38.2
=========== ======================= ============ ============ ============ ============

The whole A1 slice reads setup 24.5 ps and hold 7.2 ps in the stage, and the
top 18.6 ps and 3.5 ps, as A0 did. The top's worst path through the change
runs from ``s3_fields_q[78]`` through NAND4, NOR4, NAND3, NAND2 and the
inverter into ``remap10527``. A first placement that drew each gate to the
plain mean of its inputs spread the top's patch over 130 um and missed
setup there by 229.9 ps; the weighted places and the path search mended it.

The A1 slice's ``lookup_ready`` leaves the slice later than A0's: its view's
first clock-to-output entry is 453.2 ps against 400.6 ps, and the top meets
with it.

4 Checks
========

The checks that ran are listed in the following table. The A0 layouts were
being rebuilt during this work, so the results in ``build/a1/fhc_slice`` and
``build/a1/fhc_top`` come from copies of the A0 databases taken at the start
(slice DEF md5 ``238db9a9``, top ``6f5bf82f``), and the A1 tree was a copy made
the way ``a1-tree`` makes it, in ``build/a1/eco_dev``.

======================================== ============================================ ==============================
Check                                    Command                                      Result
======================================== ============================================ ==============================
Slice A1 netlist against A1 RTL          ``make a1-equiv-fhc_slice``                  equivalent
Slice A0 netlist against A1 RTL          ``make a1-equiv-a0-fhc_slice``               proven different, as required
Top A1 netlist against A1 RTL            ``make a1-equiv-fhc_top``                    fails: cannot run (see 5)
Top A0 netlist against A1 RTL            ``make a1-equiv-a0-fhc_top``                 fails: cannot run (see 5)
Cone comparison on a wrong patch         ``make a1-eco-case``                         rejected, as required
Slice sign-off subset                    ``signoff run ... --only frozen,equiv,rtl,   4 passed
                                         slack``
Top sign-off subset                      the same, ``fhc_top-a1.toml``                4 passed
======================================== ============================================ ==============================

The slice's subset run (``build/signoff/a1.fhc_slice.eco``) passed frozen
(6 of 6 kinds, no change; cells added, removed, resized and moved 0,
nets rerouted 13), equiv (299 outputs and 6,811 registers proved against
the A1 synthesis), rtl (35 of 21,588 compare points rest on 64 random runs
of 20,000 cycles, with no difference) and slack (setup 28.7 ps at SS, hold
5.8 ps at FF). The top's subset run (``build/signoff/a1.fhc_top.eco``, with
the A1 slice's views and GDS) passed the same four checks: frozen with no
change in the six kinds and 80 nets rerouted, equiv, rtl, and slack (setup
23.3 ps at SS, hold 4.4 ps at FF). Sign-off counts 80 rerouted nets where
the stage destroyed 54, since the detailed router also moved wires of
neighbouring nets. No frozen exception was needed in either level, so the
configurations list none.

The wrong patch of ``a1-eco-case`` turns the slice's NAND3 into a NOR3; the
comparison then finds no rewire point for any of the 8 differing endpoints
and stops.

The stage also ran unchanged, by ``make fhc_slice-a1 fhc_top-a1`` with only
the folders set, on the A0 layouts rebuilt meanwhile, into
``build/a1/eco_dev/live``. Its figures are listed in the following table, in
ps (setup at SS, hold at FF). The slice's start was the A0 build of 16:43,
the top's the one of 16:07; the top was rebuilt again at 16:47, after that
run. Neither live result went through sign-off.

=========== ================================ ============ ============
Level       Paths                            Setup after  Hold after
=========== ================================ ============ ============
fhc_slice   through the change               113.4        76.5
fhc_slice   changed endpoints                64.3         24.1
fhc_slice   whole level                      29.0         10.4
fhc_top     through the change               146.6        137.3
fhc_top     changed endpoints                146.6        36.5
fhc_top     whole level                      17.3         6.5
=========== ================================ ============ ============

5 Open items
============

- The equivalence script cannot prove the top: its reference has no black
  box for the hardened slice, so the checker rejects the netlist (slice
  module defined nowhere). Both top targets fail until the script gives the
  slice as a box. A scratch copy of the script with the slice as a box ran
  for 11.6 minutes and gave no answer, because the top's two asynchronous
  resets were not named to it. The top's proof rests on sign-off's equiv
  and rtl checks.
- The A1 bench goals (slice hit latency at most 6 cycles, the top's hot
  handle recovery at most 55 cycles, both A0's measured figures) are written
  but were not run: the subset runs leave out bench and goals.
- GDS of both levels was merged; DRC and LVS of the A1 GDS were not run.
- The A1 views were written for the slice; the top's A1 stage read them. No
  flat timing across the hierarchy was run on A1.
