..
   ===========================================================================
   signoff_fhc_slice_1.rst
   First whole sign-off runs of the routed slice
   ===========================================================================

==============================
Slice sign-off, first runs
==============================

1 Run
=====

The slice was taken from synthesis to its final stage (record
``fhc_slice_route_1.rst``, with the tag SRAMs one row higher) and the whole
sign-off run was made twice on it, the second time with ``--record``.

2 First run and fix
===================

The first run passed 27 checks and failed ``structure``::

   FAIL  structure    4 of 6 items passed, 36 s
         fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...
         fail undriven: 28 undriven nets and pins not listed under [[allow]] what = "undriven": input3573.A, ...

The database was right: net ``scan_in[0]_net`` joined the pin ``scan_in[0]``
to the input buffer. The stitching stage had given each scan input a new net
of another name, so a netlist written from the database joins port and net by
an ``assign``, which the structure check does not follow. The stitching stage
now names the net after its port, the written netlist has no ``assign``, and
the flow was rerun from the stitching stage.

3 Second run
============

The second run ends ``SIGNOFF PASS fhc_slice: 28 passed``. Its main figures are
listed in the following table (report excerpt in ``signoff_fhc_slice_1.txt``).

=============================== ============ ===========================
Figure                          Value        Limit
=============================== ============ ===========================
Setup slack, SS                 +30.0 ps     0
Hold slack, FF                  +4.1 ps      0
Clock latency at SS             237 ps       350 ps
Clock skew at registers         25 ps        80 ps
Clock slew at TT                44.7 ps      60 ps
Static IR drop                  0.27%        1.5%
Power (workload, TT)            63.2 mW      n/a
Router violations               0            0
DRC (beyond stock markers)      0            0
Synthesized cells               20,380       78,000 (1.5 x 52,000)
=============================== ============ ===========================

4 Not checked
=============

The SRAMs have typical timing and no layout, so paths through them, their
power and the IR drop are estimates, and DRC and LVS take them as their LEF
pins. ASAP7 has no antenna rules. The sign-off tool's latency and skew count
the slice's own registers; the project's own insertion-delay and skew script
to the SRAM pins, the scan shift simulation and the four-state reset
simulation are not written yet.
