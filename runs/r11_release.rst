.. ===========================================================================
.. r11_release.rst : release 1.0, clean sign-off with the release bars
.. ===========================================================================

=====================================================
r11: release 1.0, clean sign-off with the release bars
=====================================================

A clean clone of commit 970636c ran ``make signoff RELEASE=1 THREADS=8
HANDOFF_RUN=r11`` in an empty environment (only ``PATH`` and an empty
``HOME``). It rebuilt both levels from RTL to GDS and their views, ran the
whole sign-off of each with ``--release``, under which nothing may be pending,
then the hierarchy checks and the project's own checks, wrote the hand-off
views and read every hand-off SDC in a clean timing session. The run took
43 minutes 18 seconds (189 minutes of CPU) and exited 0.

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   5 passed, 0 failed                                    (own checks)
   handoff sdc check: every figure within 1 ps of sign-off

Both reports carry ``"release": true``. The lock check has nothing to compare
in a clone outside the project's working folder, so it is not applicable
there. ``signoff lock`` in the working folder at the same commit gives LOCK
PASS, with the outline goals of both levels in the locked limits.

1. Figures against r08
======================

The rebuilt layouts are the same as r08's (the same DEF of each level), and
every figure that the sign-off records equals r08's. The main figures are
given below. Slack is the worst over the three modes.

====================================== ================= =================
Figure                                 cpr_subcarrier    slioch_cpr
====================================== ================= =================
setup slack, SS                        +45.5 ps          +68.9 ps
hold slack, FF                         +9.2 ps           +5.9 ps
worst static drop, VDD                 0.538%            1.115%
worst static drop, VSS                 0.378%            1.002%
power, power-virus workload            22.0 mW           190.3 mW in all
placed cells                           14,870            23,729
die area, goal                         5,140.76 um2      59,198.08 um2
goal bounds                            5,140.0 to        59,190 to
                                       5,141.5 um2       59,200 um2
mutants caught, of 30 and of 20        29, 20            27, 20
lines and branches covered             100%, 100%        100%, 100%
router violations, DRC findings        0, 0              0, 0
exceptions, excepted endpoints         4, 0              17, 2,392
====================================== ================= =================

The survivors of the mutant draw are those listed in run r05: the phase
delay's index sign bit at the partition, and at the top the reset
synchronizer's ``test_mode`` input at its inverter, the deskew read pointer's
reset value and the derotator's saturation bound. The bench now has twelve
runs, ``test=enable_edges`` among them, and its cycle count on the workload is
unchanged (6,698).

2. Own checks and hand-off
==========================

The own checks gave the results below, the same as r08's.

================================ ===================================================
Check                            Result
================================ ===================================================
flat timing, func, SS            setup +45.5 ps, hold +22.9 ps
flat timing, func, FF            setup +420.0 ps, hold +5.9 ps
skew across the hierarchy        27.6 ps at SS and 23.4 ps at FF over 3,440 port
                                 registers, limit 100 ps
scan shift                       4 partition chains and all 38 top chains
four-state reset simulation      no control output unknown over 4,244 cycles
March C- on the final netlists   all sixteen pass; a fault planted in SRAM B of
                                 partition 5 is flagged on that macro alone
SLVT share                       2.8% partition, 1.6% top, 2.6% of 142,689 cells
estimate loop                    9 cycles, limit 11
================================ ===================================================

``make handoff`` then wrote build/handoff. Its MANIFEST lists 52 files in 59
lines, with the commit, this record and both verdicts. The partition's GDS
equals the file that both sign-off runs read, and the top's GDS, the
partition's LEF and its three Liberty views equal the files that the top's
run read. The 18 hand-off SDC files gave the 36 worst setup and hold slacks of
the two reports within 0.001 ps in a clean OpenSTA session.

The test view counted the BIST run on the final netlists at the pins of all
eight partitions: the start request reached the BIST at ``clk`` edge 933,
operations filled edges 937 to 1,576 (320 reads and 320 writes a macro), done
rose at edge 1,592, and the status scan read done with no fail flag at
``tck`` 75 against a start at ``tck`` 39.

A copy of the hand-off folder with one byte appended to the top's GDS made
the manifest writer stop with "differs from the signed-off file:
gds/slioch_cpr.gds", as it must.

Not judged: the DRC deck ran on 36 of 60 windows of the partition and 121 of
605 of the top, and markers in rules that stock blocks also break were not
judged. The SRAM has a typical-only view and no layout, so its timing, power
and drop are estimates. The flat timing and the hand-off check time the
netlists with the parasitics of this run only.
