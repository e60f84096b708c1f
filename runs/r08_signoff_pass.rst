.. ===========================================================================
.. r08_signoff_pass.rst : whole sign-off of both levels and the own checks
.. ===========================================================================

===========================================
r08: sign-off of both levels and own checks
===========================================

Both levels were rebuilt with the reset synchronizer built from kit cells,
and the whole sign-off ran on each with 8 cores and ``--record``, the
partition at commit 2ea4c2d and the top at commit 742f332, with the same
design and flow files. The partition's run took about 9 minutes
and the top's about 17.

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record
   SIGNOFF PASS slioch_cpr: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

The main figures of the two runs are given below. Slack is the worst over the
three modes.

====================================== ================= =================
Figure                                 cpr_subcarrier    slioch_cpr
====================================== ================= =================
setup slack, SS                        +45.5 ps          +68.9 ps
hold slack, FF                         +9.2 ps           +5.9 ps
clock skew, port skew                  8.6 ps, 4.7 ps    12.1 ps, 11.4 ps
clock-pin slew at TT                   23.0 ps           22.0 ps
worst static drop, VDD                 0.538%            1.115%
worst static drop, VSS                 0.378%            1.002%
power, power-virus workload            22.0 mW           190.3 mW in all
placed cells                           14,870            23,729
utilization                            55.5%             75.8% of the core
router violations                      0                 0
====================================== ================= =================

The top's drop is worst at a window register of the estimator (VDD) and at the
root buffer of the partitions' clock branch (VSS), both in the center. The
drops of the two levels add to 1.65% on VDD at power-virus power, which is
2.07% at 1.25 times that power, against the specification's 3%.

The project's own checks then ran with ``make hierarchy-checks own-checks``
and all passed.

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

A clean checkout of commit 6a38295 then ran ``make signoff`` with 8 threads
and an empty environment. Its first attempt stopped at the check that the
committed bump points match the layout: the partition had been floorplanned
before the top was synthesized and took the plan's estimate of the center's
area, which gave another outline. The partition's floorplan now waits for the
top's synthesis, and the top's clock tree for the partition's fast view. The
clean rebuild then gave the same top DEF as the signed-off one, and ``make
signoff`` gave SIGNOFF PASS at both levels, with every recorded figure within
its tolerance, and the same results of the own checks.

Not judged by these runs: the DRC deck ran on 36 of 60 windows of the
partition and 121 of 605 of the top, and markers in rules that stock blocks
also break were not judged. The SRAM has a typical-only view, so its timing,
power and drop are estimates. Every figure comes from the SRAM as an empty
black box in the GDS.
