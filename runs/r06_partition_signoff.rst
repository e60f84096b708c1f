.. ===========================================================================
.. r06_partition_signoff.rst : first whole sign-off runs of the partition
.. ===========================================================================

===============================================
r06: first whole sign-off runs of the partition
===============================================

The partition was built through clock tree, routing on M2 to M5, fill and the
GDS merge, and the whole sign-off ran on it with 8 cores. The first run
(556 s) failed structure, clocks and record.

* ``structure``: ``phase_valid`` and ``test_mode`` have no load. The
  derotator applies every phase, and the partition has no reset synchronizer
  for ``test_mode`` to bypass. Both are listed under ``[[allow]]`` with those
  reasons.
* ``clocks``: the clock-pin slew at TT was 105.9 ps on 46 of 2,651 pins,
  against 60 ps. Both SRAMs' clock pins (25 fF each) hung on one leaf net of
  the register tree and slowed it. Each SRAM now has a clock buffer of its own
  on the parent of the nearest leaf, and the worst clock-pin slew fell to
  23 ps.
* ``record``: ``runs/signoff.csv`` had no row for the partition.

The figures of the run after the fixes are given below.

======================================= =================================
Figure                                  Value
======================================= =================================
setup slack, func and mbist, SS         45.5 ps
hold slack, every mode, FF              9.2 ps
setup and hold slack, TT                204.9 ps and 16.4 ps
clock skew, port skew                   8.6 ps, 4.7 ps
clock insertion delay, SS, TT, FF       171.5, 125.6, 99.7 ps
global-route overflow                   692 on the first routes, 0 at the end
router and DRC violations               0
utilization                             55.5%
SLVT share                              2.6% of instances
power, power-virus workload             22.0 mW, 11.2 mW of it in the SRAMs
======================================= =================================

The worst static drop is given below for each rail, at the center of the
deskew SRAM. It did not change between runs.

======== ================= ========
Rail     Drop              Limit
======== ================= ========
VDD      0.538% (3.76 mV)  0.6%
VSS      0.378% (2.64 mV)  0.6%
======== ================= ========

The SRAM's Liberty view gives 5.6 mW for each macro on this workload, above
the 3 mW that the specification assumes, so the drop is conservative. The view
is typical only, so the drop and the SRAM's timing are estimates.

The DRC deck ran on 36 of the die's 60 windows, and 18,639 markers in rules
that stock blocks also break were not judged. The equivalence of the final
netlist with the RTL rests on 20,000 random cycles for 775 of 8,429 compare
points, in the angle units' rotation stage.
