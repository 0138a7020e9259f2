.. ===========================================================================
   signoff_fhc_slice_2.rst
   Whole sign-off run of the slice after the flow changes of the first pass
   ===========================================================================

==========================
Slice sign-off, second run
==========================

1 Run
=====

The flow changed for the top (record ``route_2.rst``): the repair order at
global route, a second setup pass, and the GDS written without timestamps.
The slice was rebuilt from synthesis with these changes (``make THREADS=8
fhc_slice-final``), and a rebuild in a second folder gave the same DEF,
netlist and views byte for byte. The whole sign-off run was then made once,
with ``--record`` (``signoff run signoff/fhc_slice.toml -j 6 --record``); the
top's ``levels`` check reads this run.

2 Result
========

The run ends ``SIGNOFF PASS fhc_slice: 28 passed`` in 9 minutes (report
excerpt in ``signoff_fhc_slice_2.txt``). Its main figures:

=============================== ============ ===========================
Figure                          Value        Limit
=============================== ============ ===========================
Setup slack, SS                 +28.7 ps     0
Hold slack, FF                  +5.8 ps      0
Clock latency at SS             237.5 ps     350 ps
Clock skew at registers         25.9 ps      80 ps
Static IR drop                  0.25%        1.5%
Power (workload, TT)            63.2 mW      n/a
Router violations               0            0
DRC (beyond stock markers)      0            0
Synthesized cells               20,380       78,000 (1.5 x 52,000)
Lines and branches covered      100%, 100%   90%
Mutants, control mutants        100%, 85%    bars of the lock
=============================== ============ ===========================

3 Not checked
=============

As in the first run (``signoff_fhc_slice_1.rst``): the SRAMs have typical
timing and no layout, so paths through them, their power and the IR drop
are estimates, and DRC and LVS take them as their LEF pins; ASAP7 has no
antenna rules and no LVS deck, so LVS traces metal to the cells' pins. The
sign-off tool's latency and skew count the slice's own registers only; the
project's clock check adds the SRAMs (``own_checks_2.rst``).
