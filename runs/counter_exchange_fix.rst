.. ===========================================================================
   counter_exchange_fix.rst
   Counter exchange fix, crossing review and new layout
   ===========================================================================

=====================================
Counter exchange fix and new layout
=====================================

1 Fault
=======

The fault is recorded in ``counter_exchange_fault.rst``. In short, the core
side of the counter snapshot exchange (request synchroniser and acknowledge)
was cleared by the core reset, while the ring side, which starts every toggle,
runs on the ring reset. A 16-cycle core reset that fell while the exchange's
request was high and the core's acknowledge had reached the ring side's first
synchroniser flop made the core answer the standing request again with the
cleared counts, just before the ring side loaded its copy on the old
acknowledge. From then on the two sides were a toggle out of step, and the
copy loaded without a matching capture.

2 Fix
=====

The exchange now follows one reset. A third ``fhc_reset_synchronizer``
(``u_exchange_reset_synchronizer``, two flops) brings ``ring_rst_n`` to
``clk``, and its output resets the core side of the exchange. The core reset
no longer touches that state; it clears the counts and holds off captures
(``capture = rst_n && request_sync != acknowledge_q``), so a toggle that stands
when the core reset ends is answered with a snapshot of the cleared counts.
After a ring reset both sides start from the same level, as before.

The change was judged against the first design considered, in which the
core's acknowledge follows the request during a core reset without a capture.
That version answers during the reset with a snapshot register that holds
nothing after power-up, so a ring copy taken while the first core reset
runs would be unknown. The version built holds the request unanswered
instead, and its cost is two flops (the top's synthesized cells went from
42,609 to 42,559, and its registers from 17,944 to 17,946).

3 Crossings with two resets
===========================

Every crossing between ``clk`` and ``ring_clk`` was read for a reset of one
side alone that makes the other take a stale or reset level as an answer. The
crossings are listed in the following table.

=================== =============================== ========================================================
Crossing            Resets                          Finding
=================== =============================== ========================================================
Counter exchange    ring side: ring reset; core     fault, fixed above: the whole exchange now follows the
(toggle)            side: core reset                ring reset
Key fetch           core request: core reset; ring  holds: the core raises a new request only after it has
(four-phase)        acknowledge: ring reset         seen the acknowledge low, and the ring side raises its
                                                    acknowledge only while key valid is set and no commit
                                                    can start, so an acknowledge for a request that a core
                                                    reset withdrew still carries the committed key
Key commit          ring request: ring reset; core  holds: the core's reset level is the idle level of the
(four-phase)        acknowledge: core reset         handshake; a ring reset drops the request, and the key
                                                    is cleared one ``ring_clk`` cycle later, after the core
                                                    has seen the request fall
Key loaded          core reset                      a status level (STATUS bit 2), never taken as an answer
=================== =============================== ========================================================

The key handshakes were also probed by simulation with fine sweeps (top
bench, ``+test=reset_handshake +key_reset_sweep``): a core reset alone and a
ring reset alone, each stepped 0.5 ns across the key fetch (161 points) and
across the key commit (181 points), each point followed by checks of STATUS and
of the key that the core serves under. Seeds 1 to 20 passed. The sweeps show
three sequences that the rules leave harmless:

- A ring reset in the first ring cycle after a commit edge: the core takes the
  commit 0.66 to 1.54 ns after the reset has dropped the request, 8.5 ns or
  more before the key is cleared.
- A core reset during the fetch: the core takes an acknowledge raised for the
  withdrawn request, 1 to 9 times a seed, with the committed key.
- A core reset while the ring side closes a commit: the ring side ends the
  commit on the core's reset level, about 37 times a seed, and the core
  fetches the key again.

A copy of the RTL that clears the committed key at the first edge of a ring
reset passes every listed run and fails the sweep at 20 of 20 seeds (bad case
``key_cleared_in_first_reset_cycle``). Two other copies, with the core armed
from reset and with the ring side's commit start ignoring the synchronised
acknowledge, pass both: the first only moves the first request one cycle
earlier, and the second is covered by the ring reset's length, so neither
changes behaviour. The sweeps take 459,603 cycles against 18,819 for the
run without them, so they run in the simulator in the landing checks
(``make key-sweep-fhc_top``, A0 and A1) and are not in the design
description's list of runs.

4 Test
======

The top bench's ``reset_core`` run ends with 16-cycle core resets stepped
0.5 ns over an exchange of three ring cycles. One exchange missed the fault at
8 of 30 seeds, because the fault shows only while the exchange's request is
high, and the request level at a given offset repeated through a seed. Each
step now runs in the first and in the second whole exchange after the copy
changes, which have opposite levels (120 resets). The results in the
simulator are listed in the following table.

=================== ===================== ==================== ====================
Sweep               RTL                   A0                   A1
=================== ===================== ==================== ====================
One exchange        before the fix        fails 22 of 30 seeds not run
Two exchanges       before the fix        fails seeds 1 to 60  fails seeds 1 to 60
Two exchanges       fixed                 passes seeds 1 to 60 passes seeds 1 to 60
=================== ===================== ==================== ====================

The bad case ``exchange_core_reset`` puts the core side back on the core reset
and fails with ``counter copy newer than 3 ring_clk cycles over a core reset
9.50 ns into exchange 2``. ``reset_core`` now simulates 96,872 cycles at
seed 7 (50,138 before), and the top's twelve runs took 15.4 s in the
sign-off command's bench build, against the description's budget of 40 s.

The simulator and the sign-off command's bench build do not end
``reset_core`` on the same cycle (96,872 against 96,568 at seed 7), and a few
of its printed times differ by 0.2 ns. Key, generator state and request counts
agree. The sweep's reset times are real numbers of nanoseconds, which the two
builds round to their time steps differently; the same difference is in the
earlier record of the fault, where the builds failed seed 7 at different
cycles. The other runs print the same figures in both builds.

5 Layout
========

The top was laid out again from the fixed RTL by the unchanged flow. The
slice's RTL, flow and layout did not change. A1 is the metal-only change of the
new A0 top from spare gates, made by the unchanged A1 scripts. No ECO script
or patch became unused.

The top's figures before and after are listed in the following table. The
"before" column is release 1.2's layout as release 1.2.1 measured it
(``release_5.rst``, ``release_4.rst``), and "after" is the clean-checkout
run of release 1.3 (``release_6.rst``) and the size report of the same
layout (``make size-fhc_top``).

=========================================== ================= =================
Figure                                      Before            After
=========================================== ================= =================
Synthesized cells                           42,609            42,551
Synthesized registers                       17,944            17,946
Placed cells (fill, tap and decap apart)    58,898            57,909
Hold buffers                                3,889             3,526
Setup at SS, A0 / A1 (ps)                   +13.1 / +13.0     +9.6 / +6.6
Hold at FF, A0 / A1 (ps)                    +3.7 / +3.7       +4.1 / +4.1
Flat timing, setup / FF hold, A0 (ps)       +19.7 / +1.5      +11.2 / +4.2
Flat timing, setup / FF hold, A1 (ps)       +19.7 / +1.7      +11.2 / +4.2
Insertion / skew, block-wide, SS (ps)       442.5 / 69.0      419.6 / 59.9
Utilization, final                          51.7%             51.4%
Power, estimate (mW)                        299.96            299.77
Static IR drop                              0.77%             0.77%
A1 spare gates                              14                14
=========================================== ================= =================

The outline, the floorplan and the die of 473.7 x 215.5 um are unchanged.
The A1 change took 14 spare gates and one rewire point again, and the
base-layer comparison found no difference below M1.

6 Sign-off
==========

``make signoff`` from a clean checkout of the release commit signed off all
four levels: ``fhc_slice`` (28 checks passed), ``fhc_top`` (29),
``fhc_slice-a1`` (29) and ``fhc_top-a1`` (30). At both tops the bench (16 of
16), gate-level simulation (24 of 24), coverage (100% of lines and branches)
and mutant checks (A0 30 of 30 and 19 of 20, A1 29 of 30 and 19 of 20) ran
``reset_core`` with its sweep on, with no pending row, and passed. The only
pending row left is the top's synthesized cell count. The release bars are
in ``release_6.rst``.
