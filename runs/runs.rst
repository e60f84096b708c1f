.. ===========================================================================
.. runs.rst : table of flow and sign-off runs
.. ===========================================================================

===============
Slioch-CPR runs
===============

1. Table of runs
================

Each row is one run of the flow or of the sign-off command, named by its
record in this folder. Slack figures are at the slow corner (SS, 0.63 V,
100 C) with 5% derate and 30 ps setup uncertainty. Placement figures use ideal
clocks and placement parasitics. Overflow is the global placer's final density
overflow. A dash marks a figure that the stage does not give.

=========================== ======== ================= ========== ====== ====== ========= ===== ===========
Run                         Commit   Level             Stage      WNS ps TNS ps Hold ps   DRC   Area um2
=========================== ======== ================= ========== ====== ====== ========= ===== ===========
r01_first_synthesis         e6ed8f7  cpr_subcarrier    synthesis  \-     \-     \-        \-    2,254 (N=16)
r03_placement (partition)   e240608  cpr_subcarrier    placement  +38.1  0.0    \-        \-    2,668 cells
r03_placement (top)         e240608  slioch_cpr        placement  +83.9  0.0    \-        \-    2,797 cells
=========================== ======== ================= ========== ====== ====== ========= ===== ===========

The global placer's final overflow was 0.0998 at the partition and 0.1343 at
the top in r03 (target 0.10).

2. Records
==========

* r01_first_synthesis.rst: cell count at the first synthesis and the choice
  of ``N_ANGLES``
* r02_distance_shift.rst: the reference model's sizing of ``DIST_SHIFT``
* r03_placement.rst: both levels placed at 1.0 GHz, and the floorplan checks
* r04_first_bench.rst: the first testbench runs on the RTL and the two faults
  that they found
