.. ===========================================================================
   signoff_fhc_top_4.rst
   Whole sign-off run of the top at closure
   ===========================================================================

========================
Top sign-off, fourth run
========================

1 Run
=====

The top was laid out again on the slice of ``signoff_fhc_slice_3.rst`` with
three changes since ``signoff_fhc_top_3.rst``: the SRAM pin vias with M4 one
minimum width tall, the slice chains' ports on the north edge above each slice
and the strip cut to 46.9 um (``fhc_top_outline_2.rst``, commit ``fae2678``),
and the scan chains stitched again by clock leaf after the tree (commit
``e909f65``). A run of the DRC alone on this layout (``--only drc``, 22
minutes) found no M4.W.3 marker, and the row was taken off the pending list.
The whole run was then made once with ``--record`` (``signoff run
signoff/fhc_top.toml -j 8 --record``) after the slice's whole run, which its
``levels`` check reads.

2 Result
========

The run ends ``SIGNOFF PASS fhc_top: 29 passed`` in 36 minutes (excerpt in
``signoff_fhc_top_4.txt``). Its main figures, against the third run:

=============================== ================ ================ ===========================
Figure                          Third run        Fourth run       Limit
=============================== ================ ================ ===========================
Die                             107,189 um2      104,759 um2      104,800 um2 (goal)
Setup slack, SS                 +22.9 ps         +18.5 ps         0
Hold slack, FF                  +4.4 ps          +7.2 ps          0
Clock latency, own registers    375.4 ps         388.6 ps         595 ps
Clock skew, own registers       45.8 ps          38.1 ps          100 ps
Static IR drop                  0.77%            0.77%            1.5%
Power (workload, TT)            302.5 mW         302.7 mW         n/a
Cell area                       12,364 um2       11,800 um2       n/a
Router violations               0                0                0
DRC, beyond stock markers       1,829 (M4.W.3)   0                0
Synthesized cells               47,365           47,331           54,000 (1.5 x 36,000)
All levels' cells               128,697          128,663          n/a
Lines and branches covered      98.8%, 98.6%     98.8%, 98.6%     90%
Mutants, control mutants        93.3%, 70.0%     93.3%, 90.0%     bars of the lock
Lookup interval, 32 / 128 bytes 4 / 10 cycles    4 / 10 cycles    4 / 10 cycles
=============================== ================ ================ ===========================

Hold repair adds 4,850 buffers at the top (2,435 on scan hops) where it
added 12,138 (10,238), and the placed cells fall from 75,528 to 67,482
(``size-fhc_top``). Utilization is 49.7% on the final layout against the
target of 52%, with the die at its goal: the goal was set from the frozen
cell area, which the new stitch then cut. That item stays on the pending
list as an own figure.

3 Not checked
=============

The SRAMs have typical timing and no layout: paths through them, their power
and the IR drop are estimates, and DRC and LVS take them as their LEF pins.
ASAP7 has no LVS deck (metal is traced to the cells' pins) and no antenna
rules. The DRC deck ran on 221 of the die's 1,104 windows. The tool's latency
and skew count the top's own registers only; the block-wide figures are the
project's flat check (``own_checks_3.rst``).
