.. ===========================================================================
.. r22_spare_estimate.rst : release 1.4's islands and change-order estimate
.. ===========================================================================

==========================================================
r22: spare islands and the change orders of release 1.4
==========================================================

Release 1.4 adds islands of fourteen spare cells to release 1.3's routed
layouts and rebuilds the read path of the revision fields from kept tie
pairs. ``spare/islands.py`` chooses the islands on release 1.3's final DEFs
(``build/LEVEL_lp/final.def``), and ``flow/eco/eco_patch.py`` finds the cells
that the revision patch copies and sweeps, from the top synthesized on the
patched sources (``make spare-synth``) against release 1.3's routed netlist.
The figures below set the goals of the ``[frozen]`` tables in
``spare/frozen.toml``, each about a tenth over its estimate.

The top's estimate was written before the top's first change order. The
partition's change order ran once as a trial before this record was
written, and its count of rerouted nets enters the estimate of both levels,
as noted in section 3.

1. Islands
==========

Distances are Manhattan, from a register's centre to an island's target,
with 4 um of the limits (20 um for control units, 40 um for the rest) kept
back for legalization and the island's own extent. Islands go first where
the control units' registers lie, then on a grid that brings every register
within 16 um, then one into each channel beside a partition's distance and
phase pins (top only), and last among the control registers farthest from
any island, up to 24 islands in the partition and 32 at the top.

.. code-block:: text

   cpr_subcarrier: 24 islands (5 control, 11 grid, 8 more in the control logic)
     unit                                     registers  farthest
     deskew pointers                                 12   3.40 um
     re-skew pointers                                12   5.78 um
     configuration and enable                        15   5.08 um
     SRAM BIST multiplexers and comparators          14   4.05 um
     phase-delay control                             18   4.10 um
     angle array                                   1447  15.89 um
     deskew line                                    134  12.10 um
     re-skew line                                   134  15.89 um
     derotator                                      463  15.99 um
     phase delay                                    287  14.66 um
     distance port                                  121  15.96 um

   slioch_cpr: 32 islands (6 control, 12 grid, 8 channel, 6 more in the control logic)
     register port                                   79   8.46 um
     register file and monitor                      182  10.30 um
     unwrap                                           8   6.60 um
     BIST controller                                132   9.94 um
     TAP                                             84  10.43 um
     configuration                                   56  10.47 um
     estimator                                     3277  15.94 um
     resets                                          11  10.72 um

Every register of the top lies in the center region, so the center holds 24
of the top's islands and the channels the other 8. The picture shows the
islands as the change orders placed them (run r23), each within 2.7 um of
its target but two of the partition's, which legalization moved 5.7 and
7.1 um off their targets into the free rows nearby.

.. image:: ../doc/images/slioch_cpr_spare_layout.png
   :width: 900

2. Revision patch
=================

The top is synthesized from the patched sources with the tie pairs as black
boxes, so that no constant folds through them, and ``spare/tie_pairs.py``
writes each pair as a TIEHI and a TIELO cell. The patch copies the fan-in
cones of the twelve registers that the revision fields reach,
``u_regfile.hold_q[7:0]`` (the read-data register) and
``u_tap.dr_shift[31:28]`` (the IDCODE shift register), and sweeps the cells
of release 1.3's cones that then drive nothing.

.. code-block:: text

   changed endpoints            24     (12 data pins; the 12 clock pins stay on their leaves)
   copied logic cells          159     (12 of them tie cells)
   kept twins                   12     (the other tie cell of each pair)
   cells swept                  71     (release 1.3's read multiplexer and IDCODE capture of those bits)
   nets rerouted (patch)       421

3. Estimate and goals
=====================

The goals of the ``[frozen]`` tables follow from the counts below. Each
island brings two tie nets, and the detailed router reroutes nets of the
start layout beside the new cells. The partition's trial change order
rerouted 41 such nets for its 24 islands, so the estimate counts 1.7 an
island at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - partition estimate
     - partition goal
     - top estimate
     - top goal
   * - cells added
     - 336
     - 340
     - 619 (448 spares, 159 copied, 12 twins)
     - 640
   * - cells removed
     - 0
     - 0
     - 71
     - 80
   * - cells moved, cells resized
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 89 (48 tie nets, 41 beside the islands)
     - 100
     - 539 (421 patch, 64 tie nets, 54 beside the islands)
     - 600

The spares count apart from the design's cells: 336 a partition and 448 at
the top, 2.3% of the partition's 14,378 cells and 2.3% of the top's 19,891.
