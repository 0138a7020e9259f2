.. ===========================================================================
   signoff_fhc_slice_3.rst
   Whole sign-off run of the slice at closure
   ===========================================================================

=========================
Slice sign-off, third run
=========================

1 Run
=====

Two flow changes reached the slice after its second run
(``signoff_fhc_slice_2.rst``). The vias that join the SRAM grid's M5 straps
to the SRAMs' M4 supply pins are redrawn with M4 one minimum width tall (the
top's DRC found them four widths tall, rule M4.W.3), and each scan chain is
stitched again by clock leaf after the tree. The slice was rebuilt from
global placement (``make THREADS=8 fhc_slice-final``, layout of commit
``2217edd`` with the stitch of commit ``e909f65``) and the whole sign-off
run was made once with ``--record`` (``signoff run signoff/fhc_slice.toml
-j 6 --record``).

2 Result
========

The run ends ``SIGNOFF PASS fhc_slice: 28 passed`` in 9 minutes (excerpt in
``signoff_fhc_slice_3.txt``). Its main figures, against the second run:

=============================== ============ ============ =================
Figure                          Second run   Third run    Limit
=============================== ============ ============ =================
Setup slack, SS                 +28.7 ps     +32.6 ps     0
Hold slack, FF                  +5.8 ps      +9.9 ps      0
Clock latency at SS             237.5 ps     239.3 ps     350 ps
Clock skew at registers         25.9 ps      26.4 ps      80 ps
Static IR drop                  0.25%        0.25%        1.5%
Power (workload, TT)            63.2 mW      63.2 mW      n/a
Cell area                       4,522 um2    4,442 um2    n/a
Placed cells                    26,854       25,463       n/a
Router and DRC violations       0 and 0      0 and 0      0
Synthesized cells               20,380       20,380       78,000
Lines and branches covered      100%, 100%   100%, 100%   90%
Mutants, control mutants        100%, 85%    100%, 85%    bars of the lock
=============================== ============ ============ =================

Hold repair now adds 1,382 buffers (813 on scan hops) where it added 2,863
(2,386), and the slice keeps 9.9 ps of hold alone, which leaves flat timing
at the top 7.2 ps (``own_checks_3.rst``).

3 What the slice's own DRC covers
=================================

The deck runs on 40 of the slice's 198 windows of 10 um, drawn at random, and
takes the SRAMs as their LEF pins. An SRAM's M4 supply pin is 96 nm tall, and
a via drawn on it merges with the pin, so the via's M4 never stood alone in
the slice's own run, and no marker of the pin inside the SRAM's outline is
judged. In the top the slice is a GDS cell whose SRAMs are empty, so the same
vias stood alone there and broke M4.W.3 at 1,829 places. The redrawn via
keeps its M4 inside the pin at both levels. The top's whole run
(``signoff_fhc_top_4.rst``) now checks these vias where they stand alone.

4 Not checked
=============

As before: the SRAMs have typical timing and no layout, so paths through
them, their power and the IR drop are estimates, and DRC and LVS take them as
their LEF pins. ASAP7 has no antenna rules and no LVS deck, so LVS traces
metal to the cells' pins.
