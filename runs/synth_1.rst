..
   ===========================================================================
   synth_1.rst
   First synthesis of both levels and the tracker depth
   ===========================================================================

=====================
First synthesis
=====================

1 Run
=====

Both levels were synthesized at the slow corner with the full RTL, the slice
with the three tracker depths that bracket the accepted range, and the top with
the slices kept as instances. The log lines that give the counts read::

   Note: [FLOW-040] 17384 cells, 5591 of them registers, area 11109.1; the clock of 888 ps is met with 1 ps to spare
   Note: [FLOW-040] 20692 cells, 6976 of them registers, area 11743.9; the clock of 888 ps is met with 2 ps to spare
   Note: [FLOW-040] 53900 cells, 17702 of them registers, area 11713.4; the clock of 10000 ps is missed by 54 ps, at ring_clk

2 Results
=========

The counts are given in the following table.

=========== =============== ======= =========== ===============================
Level       Setting         Cells   Registers   Note
=========== =============== ======= =========== ===============================
fhc_slice   depth 8         17,384  5,591
fhc_slice   depth 12        19,016  6,283
fhc_slice   depth 16        20,692  6,976       chosen
fhc_top     first RTL       53,900  17,702      lanes 7,450 cells each
fhc_top     gated lanes     43,837  n/a         lane buffer rows behind clock gates
fhc_top     prefix adder    47,494  17,944      Kogge-Stone half-round adds
=========== =============== ======= =========== ===============================

3 Diagnosis and what followed
=============================

No tracker depth in the accepted range brings the slice to its estimate of
26,000 cells, so the depth was set to 16, the nearest, and the planned slice
size was corrected to about 21,000 synthesized cells.

The top came out at three times its estimate of 18,000 cells. Each hash lane
held a 1,024-bit handle buffer with a hold multiplexer on every bit and a 16:1
read multiplexer. The buffer rows and the other enable-loaded banks were put
behind clock gates, which took the lane from about 7,450 to 4,900 cells with the
same port behaviour cycle for cycle. The prefix adder that placement later
called for added about 3,000 cells back. The top stays above its ceiling of
36,000 cells, within the 1.5 times that the sign-off size check allows a
synthesized netlist.

The first run also missed the ring clock on the path from ``ring_rst_n`` to
``ring_rvalid``: the reset's bound of 5 ns and the port's output delay of 5 ns
left no time for the gate. The reset's bound was set to 9 ns.

4 Not run
=========

These are synthesis estimates without placement. Hold, the clock tree and
the fast corner were not run.
