.. ===========================================================================
   own_checks_3.rst
   The project's own checks on the closed layouts of both levels
   ===========================================================================

===================================
Own checks on both closed layouts
===================================

1 Run
=====

The project's own checks were run on the layouts of the whole sign-off runs
``signoff_fhc_slice_3`` and ``signoff_fhc_top_4`` (commit ``8edf3af``):
``make fhc_slice-checks fhc_top-checks`` with eight threads, then
``make equiv-final-fhc_slice equiv-final-fhc_top``. Flat timing reads both
runs' netlists and parasitics at each corner. Each check had been seen to
fail on its bad input (``own_checks_2.rst``, ``make check_floorplan_case``,
``flat_timing_case``, ``size_case``).

2 Results
=========

The results are listed in the following table.

=========================================== =========================== =========================== =====================
Check                                       Slice                       Top                         Limit
=========================================== =========================== =========================== =====================
Utilization (own script), placed / final    52.8% / 56.3%               44.2% / 49.7%               54% / 52% target
Die, aspect                                 107.1 x 170.1 um, 1.59:1    473.7 x 221.1 um, 2.14:1    104,800 um2 (top)
Channels between slices                                                 4.0 um                      12 um
Pin sides, keep-outs, macro orientation     pass                        pass                        all
Scan chains, longest                        28, 244 (+2 at the top)     70, 255; 112 slice chains   256
Spares, farthest cell, share                15.5 um, 1.88%              17.1 um, 2.02%              20 um, about 2%
SLVT share                                  2.6%                        16.0%                       28%
Reset X-check, RTL and netlist              9 outputs known             5 outputs known             none unknown
Scan shift through every chain              28 of 28                    182 of 182                  all
Slice clock tree at SS                      263.4 ps, skew 28.1 ps                                  350 / 80 ps
Flat timing, func SS setup                                              +13.4 ps                    0
Flat timing, hold (worst, FF)                                           +7.2 ps                     0
Block-wide insertion and skew at SS                                     430.2 ps, 47.9 ps           595 / 100 ps
Final netlist against RTL (equivalence)     equivalent                  equivalent (slices boxed)   proof
=========================================== =========================== =========================== =====================

Flat timing passes at all three corners in both modes. Its hold at FF is
7.2 ps, against 9.9 ps in the slice's own run, so the slice keeps 2.7 ps in
hand beyond what flat timing needs. The top's equivalence keeps the four
slices as black boxes compared at their pins, with both clocks and both
resets named and the scan controls held at 0. It settles within its 2,400 s
budget in about a minute, and ran out of a 1,200 s budget twice under load
before that budget was raised.
