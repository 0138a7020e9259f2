.. ===========================================================================
   counter_exchange_fault.rst
   Counter snapshot exchange across a core reset
   ===========================================================================

==========================================
Counter snapshot exchange across a reset
==========================================

1 Failing case
==============

The top testbench's ``reset_core`` run ends with a sweep of short core resets
over one counter snapshot exchange (``+copy_reset_sweep``). It asserts
``rst_n`` for 16 ``clk`` cycles, the datasheet's minimum, 60 times, each
0.5 ns later into the exchange, and reads the counter registers over the ring
in every ``ring_clk`` cycle after each reset. Each read is checked against the
interface datasheet, section 7.1: a read returns the counts of one ``clk`` edge
more than 3 and less than 8 ``ring_clk`` cycles before it, and after a core
reset the previous snapshot until the first one of the cleared counts.

The case fails on the release 1.2 RTL at A0 and at A1, in both the simulator
and the sign-off command's bench build. The sign-off build of seed 7 printed:

.. code-block:: text

   ERROR cycle 22523: counter copy newer than 3 ring_clk cycles over a core
   reset 11.00 ns into the exchange: TAG_ECC reads 00000000 14.7 ns after rst_n
   rose, expected 0000000c

Resets that start between about 9.5 and 11.5 ns into the exchange show the
fault. The others pass, so whether a seed catches it depends on the phase of
the two clocks at the sweep.

2 Fault and cause
=================

The event counters cross from ``clk`` to ``ring_clk`` by a toggle handshake
(specification, section 4). The ring side toggles its request, the core takes
a snapshot of the counters when it sees the toggle and makes its acknowledge
equal to the request, and the ring side loads its copy when the synchronised
acknowledge equals its request again.

The core reset clears the core's acknowledge and its request synchroniser, but
not the ring side, which runs on ``ring_rst_n``. The sweep finds this
sequence:

1. The ring side's request stands, and the core's acknowledge of it has
   reached the first flop of the ring side's synchroniser.
2. The reset clears the core's acknowledge and request synchroniser. After
   it, the core sees the standing request as a new toggle, takes a snapshot of
   the cleared counts and acknowledges it.
3. Meanwhile the ring side acts on the old acknowledge. It loads its copy
   about 1 ns after the core has written the snapshot, and toggles its
   request.

From then on the exchange stays one toggle out of step, and the copy loads
in every exchange without the acknowledge guarding it, until the next reset. Reads show counts only 1 to 2 ``ring_clk``
cycles old. In silicon the copy samples a bus from the ``clk`` domain while it
may be changing, so a read can return a torn word. This is the fault that the
qualified crossing is meant to exclude. The key handshakes have the rule that
this exchange lacks: after a reset, an acknowledge already high is ignored
until it has been seen low (interface datasheet, section 7.2).

3 Fix
=====

The core side must keep step with the ring's request through its own reset.
Its request synchroniser has to be left out of ``rst_n``, as the ring side's
key acknowledge synchroniser already is, and its acknowledge has to follow the
synchronised request while ``rst_n`` is asserted, taking a snapshot of the
cleared counts as it does. The change alters the next state of three flops of
the core domain and the snapshot's capture enable, and adds no register. It
can be carried either way:

- by a further metal-only revision on the same base layers, from the spare
  gates (an AO22 and an inverter in place of each reset gate, as in the A1
  change);
- by an RTL change on the next base-layer revision.

Neither is designed or proved here. The layouts of this release stay those of
release 1.2, and the case stays on and fails. Its failures are listed on
``signoff/pending``.

4 Effect on the checks
======================

The sign-off command's bench and gate-level checks run the case and fail on
it at both revisions of the top. The coverage and mutant checks need every run
to pass, so they fail too. These failures are the pending rows. Coverage and
mutants of the top are measured on a copy of the design description without
``+copy_reset_sweep`` (``make measure-fhc_top``, ``make mutants-fhc_top``), run
under the name ``measure_fhc_top`` so that the pending rows stay with the
project's own runs.

A firmware workaround was not tried.
