.. ===========================================================================
   signoff_fhc_top_3.rst
   Whole sign-off runs of the routed top
   ===========================================================================

======================
Top sign-off, runs 1-3
======================

1 Runs
======

Three whole runs of ``signoff run signoff/fhc_top.toml`` were made on the
routed top (record ``route_2.rst``), each after the slice's whole run
(``signoff_fhc_slice_2``, SIGNOFF PASS), which the top's ``levels`` check
reads.

- ``signoff_fhc_top_1`` (-j 4, 68 minutes): 26 checks passed; ``crossings``
  failed (no entry listed), ``lvs`` found a VDD-VSS short and ``drc`` 91,142
  M4 markers, both from the slice's via ``VIA45_1_2_58_58`` replacing the
  top's via of that name in the merged GDS; ``record`` had no row. The merge
  now renames the block's vias, the three crossing schemes are listed, and
  the GDS follows the final database (a stale GDS was seen once, by an
  ``--only lvs`` run).
- ``signoff_fhc_top_2``: stopped after ``electrical`` failed: the second
  setup pass at global route had taken out the buffer of ``fill_valid``. The
  top keeps its port buffers now.
- ``signoff_fhc_top_3`` (-j 6, ``--record``, 45 minutes): ``SIGNOFF FAIL
  fhc_top: 28 passed; failed: drc``. Excerpt in ``signoff_fhc_top_3.txt``.

2 Result of the third run
=========================

=============================== ================ ===========================
Figure                          Value            Limit
=============================== ================ ===========================
Setup slack, SS                 +22.9 ps         0
Hold slack, FF                  +4.4 ps          0
Clock latency, own registers    375.4 ps         595 ps
Clock skew, own registers       45.8 ps          100 ps
Static IR drop                  0.77%            1.5%
Power (workload, TT)            302.5 mW         n/a
Router violations               0                0
DRC, M4.W.3                     1,829            0 (pending)
Synthesized cells               47,365           54,000 (1.5 x 36,000)
All levels' cells               128,697          n/a
Lines and branches covered      98.8%, 98.6%     90%
Mutants, control mutants        93.3%, 70.0%     bars of the lock
Lookup interval, 32 / 128 bytes 4 / 10 cycles    4 / 10 cycles
=============================== ================ ===========================

The one failure, rule M4.W.3 (an M4 shape's vertical width may not be an even
multiple of the minimum), is in the slice's own layout: all 1,829 markers lie on
the slice's via ``VIA45_1_2_58_58``, whose M4 enclosure is 120 x 96 nm (four
minimum widths tall), placed by the power grid where the slice's 0.216 um M5
straps meet the rails. The top's via of that name (104 x 24 nm) is clean. The
slice's own run did not meet the fault: the deck runs on a draw of windows.
The item stands in ``signoff/pending``. The mend is in the slice's power grid
(straps whose vias the grid builder draws one minimum width tall, as at the
top), followed by both levels' layouts and whole runs.

3 Not checked
=============

The SRAMs have typical timing and no layout: paths through them, their power
and the IR drop are estimates, and DRC and LVS take them as their LEF pins.
ASAP7 has no LVS deck (metal is traced to the cells' pins) and no antenna
rules. The DRC deck ran on 221 of the die's 1,104 windows. The tool's latency
and skew count the top's own registers only; the block-wide figures are the
project's flat check (``own_checks_2.rst``).
