.. ===========================================================================
   fhc_slice_route_1.rst
   Clock tree, routing and final stages of the slice
   ===========================================================================

==============================================
Slice from detailed placement to final layout
==============================================

1 Run
=====

The slice was taken from synthesis through the new stages in one build
folder of its own (``make BUILD=build/route fhc_slice-final``), four
threads a step. The stages are listed below with their make targets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Target
     - Work
   * - Clock tree
     - ``4_1_cts.tcl``
     - ``fhc_slice-cts``
     - tree with M5 clock wires and a root-only rule, SRAMs on leaf-level buffers
   * - Repair
     - ``4_2_repair.tcl``
     - ``fhc_slice-cts``
     - port buffers, setup at SS and hold at FF in one session, constraints read again
   * - Global route
     - ``5_1_global_route.tcl``
     - ``fhc_slice-route``
     - route, repair on the routes, antenna check
   * - Detailed route
     - ``5_2_route.tcl``
     - ``fhc_slice-route``
     - M2 to M6, antenna check
   * - Fill
     - ``5_3_fill.tcl``
     - ``fhc_slice-route``
     - filler cells of all three thresholds
   * - Final
     - ``6_1_final.tcl``
     - ``fhc_slice-final``
     - database, DEF, netlist, SPEF, both modes timed, GDS and the three views

The sources have changed since ``place_2``, so detailed placement now ends at
+20.1 ps with ideal clocks, not +40.8 ps. The whole chain from synthesis to
the final views takes about a minute and a half, of which the tree takes
5 s and detailed routing 7 s.

2 Results
=========

The figures after each stage are given below. Setup is at SS, hold at FF,
insertion is the midpoint of early and late arrival from the ``clk`` pin at
the 6,811 flops and 8 SRAMs, and the spread is the largest difference
between two of them. Cells and area leave out the SRAMs and the filler
cells, and utilization is taken over the 8,043 um2 outside the SRAM
keep-outs, as in the placement check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Insertion SS (ps)
     - Spread SS (ps)
     - Overflow
     - Router DRC
     - Cells
     - Area (um2)
     - Utilization
   * - Detailed placement
     - +20.1
     - 0
     - not timed
     - ideal
     - ideal
     - 16 edges
     - not run
     - 25,503
     - 4,236.9
     - 52.7%
   * - Clock tree
     - -10.4
     - -16.3
     - -27.6
     - 238.8 to 268.2
     - 29.4
     - not run
     - not run
     - 25,974
     - 4,330.9
     - 53.8%
   * - Repair
     - +29.4
     - 0
     - +7.1
     - 238.6 to 268.2
     - 29.6
     - not run
     - not run
     - 28,449
     - 4,529.2
     - 56.3%
   * - Global route, first
     - +2.1
     - 0
     - -1.6
     - not read
     - not read
     - 34 edges
     - not run
     - 28,449
     - 4,529.2
     - 56.3%
   * - Global route, repaired
     - +16.6
     - 0
     - +6.1
     - 248.7 to 285.3
     - 36.6
     - 14 edges
     - not run
     - 29,418
     - 4,625.2
     - 57.5%
   * - Final, extracted
     - +23.3
     - 0
     - +5.4
     - 231.5 to 262.2
     - 30.7
     - none
     - 4
     - 29,418
     - 4,625.2
     - 57.5%

Every overflow above is against the capacity left after the 25% layer
adjustment. The router reported each such edge with free tracks, and no
edge short of real tracks, so detailed routing was started. Shift mode on
the final layout has +4411.3 ps of setup and +5.4 ps of hold at FF. These
lines head the final timing report::

   setup SS WNS 23.3 ps, TNS 0.0 ps
   hold  FF WNS 5.4 ps, SS WNS 25.5 ps
   r4_syndrome_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1071.11 1047.77   23.34 (MET)
   u_data_sram2.u_macro/wd_in[124] (fakeram_256x128)  215.15  220.56    5.41 (MET)

The setup path is the SRAM read into the syndrome that ``place_2`` named,
and the hold end is an SRAM write data pin with its 50 ps hold.

3 Clock tree
============

The tree builder would put the SRAMs on a macro tree of their own, so
their clock pins were taken off before the tree. Each clock pin loads
25 fF, which is as much as 50 flops, and hanging it on a leaf directly
slowed that leaf's edge to 120 ps. Each SRAM was therefore given a
``BUFx8`` of its own beside its pin, fed from the net that feeds the
nearest leaf buffer. The table gives the final latencies, read pin by pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Spread (ps)
   * - SS, flops
     - 6,811
     - 231.5
     - 252.2
     - 241.2
     - 20.8
   * - SS, SRAMs
     - 8
     - 253.8
     - 262.2
     - 258.6
     - 8.4
   * - SS, clock gates
     - 24
     - 105.0
     - 125.6
     - 109.1
     - 20.6
   * - FF, flops and SRAMs
     - 6,819
     - 135.9
     - 155.9
     - 143.1
     - 20.1

With the late and early derates applied apart, ``report_clock_latency``
gives 209.5 to 281.6 ps for the rising edge at SS, a difference of 72.1 ps,
under the 350 ps and 80 ps limits. The slowest edge at a sink is 43.2 ps.
``report_clock_skew`` gives 185.8 ps of setup skew, between a flop and
the clock pin of a clock gate, which by design sits about 130 ps ahead of
its registers. Every gating check meets. Sign-off's clock check passes its ten items.

The port budgets follow the tree. With ``::clock_tree_built`` set, the
constraints read again take a reference pin near the mean arrival. On
them the tree stage ended at -10.4 ps, and at -29.5 ps in a first try that
hung the SRAMs on the leaves directly. The repair stage closed both.

4 Failures and fixes
====================

The first complete run met timing (+20.0 ps setup, +3.5 ps hold) but failed
sign-off's electrical check: 24 clock gate SE pins had 382 ps of slew
against a 320 ps limit, and 363 ports had no buffer. Both modes hold
``scan_en`` and ``test_mode`` by case analysis, so the repairs treated
their nets as constant. After the tree the SE net's driver had 74 ps of
slew, and setup repair then left it at 388 ps. The two cases are now lifted
for ``buffer_ports`` and ``repair_design`` at the start of the repair
stage, and for ``repair_design`` again after each hold repair, and the
constraints are then read again. That added 378 input and 327 output
buffers, and the final report of the lifted nets is empty.

The router leaves four M4 spacing markers, one at each column where a tag
SRAM stands on its data SRAM::

   violation type: Metal Spacing
       srcs: net:_07324_ inst:u_data_sram0.u_macro
       bbox = (17.7760, 85.1040) - (17.8000, 85.1520) on Layer M4

The tag SRAM's ``rd_out[0]`` pin lies 0.048 um above its lower edge, and
the data SRAM's M4 obstruction reaches its upper edge, so the pin itself
stands too close to the obstruction. No routing can clear it. In a copy of
the flow with the tag SRAMs lifted by one row (0.27 um) the router ended
with no violation, and global routing then gave +14.3 ps of setup. The
change alters the floorplan and every later stage, so it is not made here.

Hold repair added about 2,960 hold buffers over the two repair stages,
for 854 failing endpoints at the first pass. They are short paths between
registers (``r0_q[*]/D``) and scan inputs behind neighbouring flops. No
buffering against crosstalk was seen.

5 Sign-off
==========

Sign-off was run on the final layout with ``--only
slack,electrical,routing,clocks,placement``, from a copy of the slice's
configuration whose files point at the build folder. Its summary line is
given below::

   SIGNOFF FAIL fhc_slice_route (not signed off): 4 passed; failed: routing

Slack passes its 36 items in both modes at both corners, with 30.0 ps of
setup and 4.2 ps of hold, against the flow's own +23.3 ps and +5.4 ps.
Clocks, electrical and placement pass. Routing fails on the four markers
of section 4 alone.

6 Not checked
=============

ASAP7's technology LEF has no antenna rules, so both antenna checks found
nothing by construction. The GDS was merged with the kit's cell GDS, and
the SRAMs, which ship none, keep their LEF pins and outline. It holds no
shape above M6, but it was not run through DRC or LVS. Power, IR drop,
the equivalence of the final netlist and the top level were not run. The
shift mode was timed on the final layout but not repaired in its own
right.
