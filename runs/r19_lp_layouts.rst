.. ===========================================================================
.. r19_lp_layouts.rst : release 1.3 trial layouts and first sign-off
.. ===========================================================================

===================================================
r19: release 1.3 trial layouts and first sign-offs
===================================================

Each trial was built from synthesis to GDS by ``make cpr_subcarrier_lp-views``
or ``make slioch_cpr_lp-final`` at eight threads and judged by the
sign-off's own power step (``signoff run signoff/LEVEL_lp.toml --only power``
with ``-D build=`` on a copy of the build folder, or ``-D partition_run=``
for the top), which simulates the workload on the trial's netlist. A
partition trial took about two minutes to lay out and seven to judge. The
breakdowns are ``lp/breakdown.py`` on each run.

1. Partition
============

================================================ ========= ========= =========== =====================
Trial                                            Power mW  Logic mW  Hold bufs   Setup at route (SS)
================================================ ========= ========= =========== =====================
release 1.1 (r17)                                22.000    10.84     947         \-
lp0: RVT synthesis, RVT scan flops, recovery     21.319    10.16     521         +21.4 ps
lp1: with the phase delay ring, recovery at      21.040    9.94      600         +33.9 ps
15 ps, no sizing in timing-driven placement
lp1, placement sizing as release 1.1's           21.061    9.90      529         +28.9 ps
lp1, recovery margin 0                           21.055    9.90      526         +27.4 ps
lp1, synthesis weighted for power                21.183    \-        \-          +36.1 ps
E3: leaf clusters of 40 within 30 um             20.970    9.81      543         +32.3 ps
E4: leaf clusters of 64 within 50 um             20.896    9.74      575         +31.4 ps
E5: leaf clusters of 100 within 70 um            20.834    9.67      602         +24.3 ps
================================================ ========= ========= =========== =====================

The first form of the phase delay gave each word a hold multiplexer behind
five group gates. It added 60 um2 of cells, and the floorplan refused the
netlist: ``sized utilization 52.63% is over the target in the fixed
outline``. Two levels of gates (five group gates, and a gate for each word
on its group's clock) need no multiplexer and brought the partition to
51.33%; the phase delay's power fell from 0.44 to 0.10 mW.

The power recovery had used all the slack it was given at a margin of
15 ps: margin 0 changed nothing. A hold margin of 5 ps in place of 10 left
525 hold buffers against 526 and 10.1 ps of hold at FF, so the buffers are
needed for real misses and the margin stayed. Synthesis with a weight on
power and no clock gating estimated -118.6 ps against -73.9 ps and cost
0.13 mW after the repair, so it was dropped. The clock tree was the last
lever: larger leaf clusters cut the tree from 185 to 72 buffers and its
power from 1.36 to 1.14 mW, with skew 14.2 ps, the largest slew at a
register 70.9 ps (the sign-off's clocks check passed on E4 and E5) and the
insertion delay at SS 174.7 ps against release 1.1's 165.2 ps.

The partition's whole sign-off (``signoff run signoff/cpr_subcarrier_lp.toml
-j 8 --record``) on E5 gave SIGNOFF PASS with 28 checks passed. A first run
failed its bench, coverage, mutant and gate-level checks, because the
partition's design file named the phase-noise case by release 1.0's path;
the design file now takes the top's bench runs with the case led to the
release's copy.

.. code-block:: text

   figures: power_mw=20.834 setup_slack_ns=0.030287 hold_slack_ns=0.009798 logic_power_mw=9.6734
   SIGNOFF PASS cpr_subcarrier_lp: 28 passed

2. Top
======

The first top (lp0, settings only, with placement that left all buffering
to the repair) measured 14.78 mW of its own: its repair added 6,332 slew
buffers where release 1.1's placement had put 5,894, so the repair buffers
rose from 3.92 to 4.90 mW. At placement that setting had given 2,161
buffers fewer, but the slew repair after the tree added them back, so the
top keeps release 1.1's placement. With the window ring (lp1) the top's own
power fell to 12.15 mW. Its hold buffers fell from 5,033 to 2,252 with the
margin only into partition pins, and to 1,115 in the final top.

Four trees were tried for the mean ``clk`` arrival at the top's registers,
which release 1.1 has at 421.1 ps (SS), 304.4 ps (TT) and 236.3 ps (FF). The
window's eight gated branches of 180 flops make the builder balance every
other branch later.

======================================== ============================================ =====================
Tree                                     Mean arrival                                 Result
======================================== ============================================ =====================
LVT buffers, 8 row gates (as released)   444.1 ps SS, 253.0 ps FF at the tree stage    16 ps late at SS
LVT buffers, 32 gates of 45 flops        439.8 ps SS, 250.5 ps FF at the tree stage    382 buffers, 5 levels
SLVT buffers                             390.3 / 288.3 / 229.0 ps at sign-off          31 ps early at SS
LVT, first two levels SLVT               454.7 ps SS, 260.7 ps FF at the tree stage    later, not earlier
======================================== ============================================ =====================

At the tree stage release 1.1 read 427.9 ps (SS) and 241.8 ps (FF), 6.8 and
5.5 ps above its sign-off figures. The SLVT tree misses SS by 31 ps and FF
by 7 ps, so no delay added at the root can bring all three corners within
5 ps, since such a delay grows with the corner as the LVT tree does. The
release keeps the LVT tree and lists the miss.

The top's whole sign-off (``signoff run signoff/slioch_cpr_lp.toml -j 12
--record``) on the LVT tree gave SIGNOFF PASS with 29 checks passed, the
partitions counted at their run's 20.834 mW.

.. code-block:: text

   figures: power_mw=178.4 setup_slack_ns=0.05129 hold_slack_ns=0.002563 own_power_mw=11.727
   ir: drop/VDD 1.0156 % (at most 1.8), drop/VSS 0.88429 % (at most 1.8)
   SIGNOFF PASS slioch_cpr_lp: 29 passed

The top keeps release 1.1's 17 timing exceptions, and the sign-off counts
5,038 excepted endpoints against 2,496; the specification's table of
exceptions (section 11.1) gives release 1.1's counts, and release 1.3's were
not broken down by exception.

3. Own checks, drop-in and hand-off
===================================

``make lp-own-checks`` passed every check on the release's top: scan shift
through all 4 and 38 chains, four-state, BIST on the final netlists with a
planted fault flagged on its macro, SLVT 6.7% (partition), 4.7% (top) and
6.4% (hierarchy of 134,915 cells), the estimate loop of 9 cycles, flat
timing in every mode at SS and FF, and skew across the hierarchy.

.. code-block:: text

   PASS: flat timing func SS: setup WNS 30.3 ps (TNS 0.0), hold WNS 32.7 ps (TNS 0.0)
   PASS: flat timing func FF: setup WNS 405.5 ps (TNS 0.0), hold WNS 2.6 ps (TNS 0.0)
   PASS: flat timing shift FF: setup WNS 4695.2 ps (TNS 0.0), hold WNS 7.3 ps (TNS 0.0)
   PASS: hierarchy skew func SS: 37.5 ps over 3440 port registers (limit 100.0)
   PASS: hierarchy skew func FF: 28.6 ps over 3440 port registers (limit 100.0)

The scan and SLVT checks and the hand-off's test view first failed on the
release's RVT cells, whose names their patterns did not take; they now take
the RVT flavor. ``make lp-dropin`` passed the ten outline, pin, place and
bump items and failed the three clock arrivals, as section 2 gives.
``make lp-dropin-bad`` failed, as it must, on a top pin moved by one track,
on a partition pin moved to another layer, and on release 1.1's own report
with the SS arrival moved by 6 ps (the release's own arrivals already
miss). The hand-off's constraint writer first stopped on the phase delay's
word gates, which sit behind its group gates and pass no rising edge in the
shift mode until the group gate is opened too. It now opens every gate
before it checks their outputs.

4. Findings of release 1.2
==========================

``make grade-own-checks-bad`` ran on the 1.1 GHz grade's top: every bad
input failed its check, as it must.

.. code-block:: text

   check-scan fails on a broken chain, as it must
   check-xprop fails on an unknown rx_valid, as it must
   check-mbist-netlist fails on a fault flag that differs from the planted fault, as it must
   check-slvt fails on a partition at 40% SLVT, as it must
   check-loop fails on three more registers in the loop, as it must
   both checks fail on their bad inputs, as they must

The grade's test view gives the BIST wait at 1 GHz; the integration notes
(section 10.1) now say which figure applies at 0.909 ns.

5. Not done
===========

The clean-checkout release run of all three releases has not been made, so
the release bars were not applied to release 1.3. Releases 1.1 and 1.2 were
rebuilt in the working folder with the release's script changes to the
same final DEF digests (848d38925174b3ff, 6f1d7c41ebfcb8ad, 68948bfff784be7f,
4b9d4b3ff0f15c70, bcfcadc0f5cf38c6) but not signed off again. The shift and
BIST power of release 1.3 was not measured.
