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
clocks and placement parasitics, and sign-off figures are the worst over
every mode. A dash marks a figure that the stage does not give.

=========================== ======== ================= ========== ====== ====== ======= ===== ==========
Run                         Commit   Level             Stage      WNS ps TNS ps Hold ps DRC   Area um2
=========================== ======== ================= ========== ====== ====== ======= ===== ==========
r01_first_synthesis         e6ed8f7  cpr_subcarrier    synthesis  \-     \-     \-      \-    2,254
r03_placement (partition)   e240608  cpr_subcarrier    placement  +38.1  0.0    \-      \-    2,668
r03_placement (top)         e240608  slioch_cpr        placement  +83.9  0.0    \-      \-    2,797
r06_partition_signoff, 1st  9c6ab03  cpr_subcarrier    sign-off   +43.2  0.0    +13.3   0     2,335
r06_partition_signoff, 3rd  9c6ab03  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,266
r07_top_signoff, 1st        9c6ab03  slioch_cpr        sign-off   +68.5  0.0    -1.9    0     3,228
r07_top_signoff, 3rd        9c6ab03  slioch_cpr        sign-off   +68.7  0.0    +5.7    0     3,228
r08_signoff_pass            2ea4c2d  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r08_signoff_pass            742f332  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r09_sram_straps_ir, plain   b48efa9  cpr_subcarrier    sign-off*  +40.7  0.0    +9.3    \-    2,271
r10_handoff_constraints     cc7678f  cpr_subcarrier    hand-off   +45.5  0.0    +9.2    \-    \-
r10_handoff_constraints     cc7678f  slioch_cpr        hand-off   +68.9  0.0    +5.9    \-    \-
r11_release                 970636c  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r11_release                 970636c  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r12_eco, 1st change order   b82fa2f  slioch_cpr (ECO)  ECO route  -125.5 \-     \-      \-    \-
r12_eco                     bf13e01  slioch_cpr (ECO)  sign-off   +68.9  0.0    +6.0    0     3,348
r12_eco, partition again    bf13e01  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r13_release                 61e33ac  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r13_release                 61e33ac  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r13_release                 61e33ac  slioch_cpr (ECO)  sign-off   +68.9  0.0    +6.0    0     3,348
r14_release                 033dd29  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r14_release                 033dd29  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r14_release                 033dd29  slioch_cpr (ECO)  sign-off   +68.9  0.0    +6.0    0     3,348
r15_grade_estimate          f502fc2  cpr_subcarrier    estimate*  -45.5  -1816  \-      \-    2,268
r15_grade_estimate          f502fc2  hierarchy flat    estimate*  -45.5  -14662 \-      \-    \-
r16_grade, 1st top          f502fc2  slioch_cpr_1100   route      +13.3  0.0    +20.7   0     \-
r16_grade                   7568792  cpr_subc._1100    sign-off   +29.3  0.0    +7.8    0     2,247
r16_grade                   7568792  slioch_cpr_1100   sign-off   +70.2  0.0    +4.4    0     3,424
r17_release                 9e64feb  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r17_release                 9e64feb  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r17_release                 9e64feb  slioch_cpr (ECO)  sign-off   +68.9  0.0    +6.0    0     3,348
r17_release                 9e64feb  cpr_subc._1100    sign-off   +29.3  0.0    +7.8    0     2,247
r17_release                 9e64feb  slioch_cpr_1100   sign-off   +70.2  0.0    +4.4    0     3,424
r19_lp_layouts, lp0         7c86756  cpr_subc._lp      route      +21.4  0.0    \-      \-    \-
r19_lp_layouts, E5          7afc5c3  cpr_subc._lp      route      +24.3  0.0    \-      \-    \-
r19_lp_layouts              7afc5c3  cpr_subc._lp      sign-off   +30.3  0.0    +9.8    0     2,223
r19_lp_layouts              7afc5c3  slioch_cpr_lp     sign-off   +51.3  0.0    +2.6    0     3,180
r20_lp_release              93e0f39  cpr_subc._lp      sign-off   +30.3  0.0    +9.8    0     2,223
r20_lp_release              93e0f39  slioch_cpr_lp     sign-off   +51.3  0.0    +2.6    0     3,180
r21_release                 4bd8820  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r21_release                 4bd8820  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r21_release                 4bd8820  slioch_cpr (ECO)  sign-off   +68.9  0.0    +6.0    0     3,348
r21_release                 4bd8820  cpr_subc._1100    sign-off   +29.3  0.0    +7.8    0     2,247
r21_release                 4bd8820  slioch_cpr_1100   sign-off   +70.2  0.0    +4.4    0     3,424
r21_release                 4bd8820  cpr_subc._lp      sign-off   +30.3  0.0    +9.8    0     2,223
r21_release                 4bd8820  slioch_cpr_lp     sign-off   +51.3  0.0    +2.6    0     3,180
r23_spare_layouts, 1st      ee456f1  cpr_subc._spare   sign-off   +30.3  0.0    +9.8    0     2,266
r23_spare_layouts, 2nd      ee456f1  cpr_subc._spare   sign-off   +30.3  0.0    +9.8    0     2,266
r23_spare_layouts, 1st      ee456f1  slioch_cpr_spare  sign-off   +50.4  0.0    +2.6    0     3,244
r23_spare_layouts, 2nd      e0a3052  slioch_cpr_spare  sign-off   +50.4  0.0    +2.6    0     3,244
r24_release                 8c4d7c3  cpr_subcarrier    sign-off   +45.5  0.0    +9.2    0     2,268
r24_release                 8c4d7c3  slioch_cpr        sign-off   +68.9  0.0    +5.9    0     3,303
r24_release                 8c4d7c3  slioch_cpr (ECO)  sign-off   +68.9  0.0    +6.0    0     3,348
r24_release                 8c4d7c3  cpr_subc._1100    sign-off   +29.3  0.0    +7.8    0     2,247
r24_release                 8c4d7c3  slioch_cpr_1100   sign-off   +70.2  0.0    +4.4    0     3,424
r24_release                 8c4d7c3  cpr_subc._lp      sign-off   +30.3  0.0    +9.8    0     2,223
r24_release                 8c4d7c3  slioch_cpr_lp     sign-off   +51.3  0.0    +2.6    0     3,180
r24_release                 8c4d7c3  cpr_subc._spare   sign-off   +30.3  0.0    +9.8    0     2,266
r24_release                 8c4d7c3  slioch_cpr_spare  sign-off   +50.4  0.0    +2.6    0     3,244
r26_metal_change_order      e507f96  slioch_cpr_metal  routing    +40.6  0.0    +33.4   0     3,244
r27_metal_signoff, 1st      e507f96  slioch_cpr_metal  sign-off   +50.4  0.0    +2.5    0     3,244
r27_metal_signoff, 2nd      e507f96  slioch_cpr_metal  sign-off   +50.4  0.0    +2.5    0     3,244
r29_fix_change_order        e06f80c  slioch_cpr_fix    routing    +40.6  0.0    +33.4   0     3,245
r30_fix_signoff             e06f80c  cpr_subc._spare   sign-off   +30.3  0.0    +9.8    0     2,266
r30_fix_signoff             e06f80c  slioch_cpr_fix    sign-off   +50.4  0.0    +2.5    0     3,245
r30_fix_signoff, 1.5 again  e06f80c  slioch_cpr_metal  sign-off   +50.4  0.0    +2.5    0     3,244
r31_release                 ac5e134  slioch_cpr_metal  sign-off   +50.4  0.0    +2.5    0     3,244
r31_release                 ac5e134  slioch_cpr_fix    sign-off   +50.4  0.0    +2.5    0     3,245
r32_release                 6f6cfe1  slioch_cpr_fix    sign-off   +50.4  0.0    +2.5    0     3,245
=========================== ======== ================= ========== ====== ====== ======= ===== ==========

Run r31 rebuilt and signed off every level of releases 1.0 to 1.6 from a
clean clone of commit ac5e134; its rows above are the two tops that its
lane adds to r24's, whose other levels gave r24's figures (r31).
Run r32 did the same from a clean clone of commit 6f6cfe1, with release
1.6's bench test of ``tdo`` under ``trst_n``; its row is the top whose
bench changed, and every level gave the figures of runs/signoff.csv (r32).

Runs r29 and r30 ran on the tree of commit e06f80c, from an empty build
folder; the commits that record them change no input of the layouts or of
the sign-off runs. The r29 row is the flow's own timing at SS after
extraction, and the r30 rows the partition's and release 1.6's top's
sign-offs with the release bars (SIGNOFF PASS) and release 1.5's top again
(SIGNOFF OPEN with its two ``tool:`` rows).

Runs r26 and r27 ran on the working tree that commit e507f96 recorded.
The r26 row is the flow's own timing at SS after extraction, and the r27
rows the first sign-off (SIGNOFF FAIL on goals and record) and the second
(SIGNOFF OPEN with the two ``tool:`` rows).

The runs of r23 ran on working trees: the partition's on the one that
commit ee456f1 recorded, the top's first on the same change order without
the port-buffer fix, and its second on the one that commit e0a3052
recorded. The top's first run failed frozen and electrical (r23, section 1).

Runs r06 and r07 ran on the working tree that commit 9c6ab03 then recorded,
and r09 on the one that commit b48efa9 recorded. The r09 row is the partition
built with plain M5 straps over the SRAMs, judged by the power, ir and slack
checks only. The r10 rows give the slack that the hand-off constraints gave in
a clean timing session on the layouts of r08. The first r12 row is the
flow's report after the first change order, whose TNS and hold were not
kept. The partition's r12 row is its sign-off repeated after the GDS was
merged again. Run r13 ran in the working folder on the build inputs of
commit 61e33ac, not from a clean clone; run r14 ran from a clean clone of
commit 033dd29 in an empty environment and gave the same layouts.
The r15 rows (marked with an asterisk) are release 1.1's signed-off layouts timed at the 1.1 GHz
grade's period of 0.909 ns, before any layout of the grade, the second flat
across the hierarchy. The first r16 top row is the flow's report of the
grade's first top, which the drop-in check rejected; the r16 sign-off rows
ran on the working tree that commits f502fc2 and 7568792 recorded.
The r19 rows ran in the working folder: lp0 on the tree that commit 7c86756
then recorded, with the top's placement buffering off (later reverted), E5
and both sign-offs on the tree that commit 7afc5c3 recorded.
Area is the cell area without taps, fill and macros. DRC counts the router's
violations and the DRC deck's findings in the rules it judges. Global-route
overflow was 0 at the end of every routed run.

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
* r05_mutants_coverage.rst: mutants and coverage of the testbench
* r06_partition_signoff.rst: the partition's first whole sign-off runs
* r07_top_signoff.rst: the top's first whole sign-off runs and the IR fixes
* r08_signoff_pass.rst: both levels signed off, and the project's own checks
* r09_sram_straps_ir.rst: the partition's IR drop with plain straps over the
  SRAMs against the signed-off grid, and where the drop peaks
* r09b_mode_power.rst: power of the scan shift and memory BIST modes of both
  levels
* r10_handoff_constraints.rst: self-contained hand-off constraints checked
  against the sign-off slack, the hand-off parasitics, and the reach of the
  reset bounds
* r11_release.rst: release 1.0, the clean sign-off of both levels with the
  release bars, the own checks and the hand-off views
* r12_eco.rst: release 1.1, the unwrap monitor as an ECO on the routed top,
  its sign-off figures before and after, and the hand-off fixes of the shift
  constraints and the partition's views
* r13_release.rst: release 1.1, the full rebuild and sign-off of the
  partition, both tops, their own checks and the hand-off, in the working
  folder
* r14_release.rst: release 1.1, the same from a clean clone in an empty
  environment, and CI's time with its steps in three lanes
* r15_grade_estimate.rst: release 1.1 timed at 0.909 ns, the failing
  endpoints by unit and cause, and the plan of fixes for the 1.1 GHz grade.
* r16_grade.rst: release 1.1 rebuilt on the grade's settings, GDS without
  time stamps, the grade's first layouts, the drop-in check, both sign-offs
  and the own checks.
* r17_release.rst: release 1.2, both grades rebuilt and signed off with the
  release bars from a clean clone in an empty environment.
* r18_power_breakdown.rst: release 1.1's power by kind, unit and hold-buffer
  endpoint, the threshold estimate and the plan of fixes for release 1.3.
* r19_lp_layouts.rst: release 1.3's trial layouts judged by the sign-off's
  power step, the clock trees tried for the insertion delay, and the first
  whole sign-offs of both levels.
* r20_lp_release.rst: release 1.3 from a clean clone with the release bars,
  its own checks, drop-in check and hand-off.
* r21_release.rst: every release from one clean clone with the release
  bars, its last steps at the commit that fixes release 1.3's hand-off, the
  test-mode power and reset reach of release 1.3, and CI's time.
* r22_spare_estimate.rst: release 1.4's islands by unit on release 1.3's
  layouts, the revision patch's cells and the goals of both change orders.
* r23_spare_layouts.rst: release 1.4's change orders with their failures,
  the whole sign-off of both levels against release 1.3's figures, the own
  checks, the spare-distance, revision and drop-in checks, and the memory
  of a whole run and of the flat checks.
* r24_release.rst: releases 1.0 to 1.4 from one clean clone of one commit
  with the release bars, the layout of the run and the time of each part,
  its first attempt, and CI's time.
* r25_metal_estimate.rst: release 1.5's nets by query, spare cells by
  island, touched nets and neighbours with their layers, and the slack of
  the new endpoints, before the goals of its change order.
* r26_metal_change_order.rst: release 1.5's route steps tried, the one
  released, and the layers and masks that changed.
* r27_metal_signoff.rst: the whole sign-off of release 1.5's top with its
  two ``tool:`` rows, the figures against release 1.4's, and the own,
  drop-in, revision, spare and mask checks.
* r28_reset_crossings.rst: the reset crossings of ``rst_n`` and
  ``rp_rst_n`` judged in ``mbist`` in every top configuration.
* r29_fix_change_order.rst: release 1.6's sources, the check of the
  partitions' parameters, the patch of the BIST controller's registers and
  the change order on release 1.5's routed top.
* r30_fix_signoff.rst: the whole sign-off of release 1.6's top with the
  release bars, its figures against release 1.5's, the own, twelve-angle,
  proof, drop-in and hand-off checks, and release 1.5's ``tool:`` rows
  tried again.
* r31_release.rst: releases 1.0 to 1.6 from one clean clone of one commit
  with the release bars, release 1.5's lane failing on its ``tool:`` rows,
  and the steps after the lanes.
* r32_release.rst: releases 1.0 to 1.6 from one clean clone with release
  1.6's bench test of ``tdo`` under ``trst_n``, its gate-level runs and its
  run on a faulty test access port.
