.. ===========================================================================
   signoff_fhc_top_5.rst
   Whole runs and own checks of the top at 52%
   ===========================================================================

===================================
fhc_top sign-off on the 52% outline
===================================

1 Runs
======

The top's layout of ``fhc_top_outline_3.rst`` (attempt e, 798 rows) was
signed off with ``make signoff-fhc_top SIGNOFF_FLAGS="--record -j 8"``, beside
the slice's whole run of release 1.0.1, whose layout is byte for byte the
same. Its A1 change was made by the scripted ECO stage from this database
and signed off with ``make signoff-fhc_top-a1``. The project's own checks ran
with ``make fhc_top-checks``, ``make a1-own-checks``, ``make a1-checks`` and
``make base_layers-fhc_top``.

2 Verdicts
==========

The results are listed in the following table.

=============================== =============================================================
Run                             Result
=============================== =============================================================
Whole run ``fhc_top``           SIGNOFF PASS, 29 passed, recorded; setup +37.3 ps, hold
                                +7.0 ps; die 103,096 um2; IR drop 0.77%; DRC 0; coverage
                                98.8% and 98.6%; mutants 93.3%, control 90%; hot-handle
                                recovery 55 cycles (goal 93)
Whole run ``fhc_top-a1``        no verdict: ended by the out-of-memory killer after 25
                                minutes with 19 checks passed (lock, size, placement,
                                structure, design, frozen, grid, parasitics, electrical,
                                slack, corners, crossings, equiv, lvs, bench, coverage,
                                rtl, macros, power) and drc, ir, routing, gatesim,
                                mutants, the constraint checks, goals and levels not
                                finished; not signed off
Own checks, A0                  pass: utilization 52.3% at 2.18:1, channels 4 um, 182
                                chains shift, reset X-check, spares 2.11% within 17.0 um,
                                SLVT 8.5%
Flat timing, A0                 pass: setup +32.6 ps at SS, hold +3.4 ps at FF; insertion
                                432.3 ps, skew 59.2 ps block-wide
Own checks and flat timing, A1  not run, since they read the A1 whole run
A1 checks                       pass: A1 netlists equivalent to the A1 RTL, the slice's A0
                                netlist proven different, the top's A0 netlists wrong in the
                                gate-level A1 case and the A1 netlists right
Equivalence, A0 final netlist   equivalent to the RTL (slices as black boxes)
Base layers, A1 against A0      no difference below M1; 440,766 placed instances in both
A1 change                       14 spare gates, longest wire path 119.3 um
=============================== =============================================================

The first scan-shift check of this layout failed (chain 0, "1 chains broken
in the netlist"). The chain tracer did not take the clock inverters
(``CKINVDC``) that repair now uses as repeaters, so it stopped inside a hop.
The tracer was fixed and a case of such a hop added
(``tests/test_scan_chains.py``, which fails on the old tracer); the check
then passed. The simulation of the chains never failed on the layout itself.

3 Worst paths
=============

The A0 top's run gives the following worst paths.

=====  ========  ===================================================  =============================================================  ==========
Mode   Check     Start                                                End                                                            Slack (ps)
=====  ========  ===================================================  =============================================================  ==========
func   setup SS  ``fill_valid``                                       ``u_fill_router.data_q[31]$_DFFE_PP_``                         +37.3
func   setup SS  ``u_lane3.state_r1[0]$_DFF_P_``                      ``u_lane3.state_r1[63]$_DFF_P_``                               +37.6
func   setup SS  ``fill_valid``                                       ``u_fill_router.data_q[1]$_DFFE_PP_``                          +37.7
func   hold FF   ``u_event_counters.counter_values[64]$_DFFE_PP_``    ``u_key_control.u_acknowledge_synchronizer.stage1_q$_DFF_P_``  +7.0
func   hold FF   ``fill_key[42]``                                     ``u_fill_router.key_q[42]$_DFFE_PP_``                          +7.1
func   hold FF   ``u_event_counters.counter_values[70]$_DFFE_PP_``    ``u_event_counters.counter_values[71]$_DFFE_PP_``              +7.6
shift  setup SS  ``u_ring_registers.committed_key_q[71]$_DFFE_PP_``   ``u_key_control.key[71]$_DFFE_PP_``                            +571.5
shift  setup SS  ``u_ring_registers.committed_key_q[99]$_DFFE_PP_``   ``u_key_control.key[99]$_DFFE_PP_``                            +610.9
shift  setup SS  ``u_ring_registers.committed_key_q[103]$_DFFE_PP_``  ``u_key_control.key[103]$_DFFE_PP_``                           +615.4
shift  hold FF   ``u_event_counters.counter_values[64]$_DFFE_PP_``    ``u_key_control.u_acknowledge_synchronizer.stage1_q$_DFF_P_``  +7.0
shift  hold FF   ``fill_key[42]``                                     ``u_fill_router.key_q[42]$_DFFE_PP_``                          +7.1
shift  hold FF   ``u_event_counters.counter_values[70]$_DFFE_PP_``    ``u_event_counters.counter_values[71]$_DFFE_PP_``              +7.6
=====  ========  ===================================================  =============================================================  ==========

The worst setup paths run from the fill port's ``fill_valid`` to the fill
router's data registers, which now stand over the middle of the strip, and
through a hash lane's round. The worst hold path is the scan hop from an
event counter's register into the first stage of the key control's
acknowledge synchroniser, timed on its SI pin.

The killed A1 run wrote its worst-path table from the timing reports that it
had finished: setup +37.4 ps at SS and hold +6.2 ps at FF, on the same
paths as A0's.

4 Weaknesses
============

* Flat timing holds at FF with 3.4 ps, against 7.0 ps in the top's own run.
  It passes, with less margin than release 1.0's 7.2 ps. (An earlier text
  here put the difference inside the slices; the flat report of
  ``release_3.rst`` shows the worst path at the top instead, the north
  port's ``fill_key[42]`` into the fill router, which reads +7.1 ps in the
  sign-off run. The flat check reads the layout flow's parasitics, the
  sign-off command its own extraction.)
* The DRC deck ran on its default draw of windows alone in the A0 run.
* The A1 top's whole run on this outline was killed by the out-of-memory
  killer: it ran beside two DRC draws and a test run, and its sign-off
  process held 9 GB. It was run again in release 1.1's ``make signoff``
  and ended SIGNOFF PASS with 30 checks (``release_3.rst``).
