.. ===========================================================================
.. r03_placement.rst : both levels placed at 1.0 GHz
.. ===========================================================================

=============================
r03: placement of both levels
=============================

Both levels were built from a clean clone of commit e240608 with ``bash
.ci/run`` (4 threads), which synthesizes both levels, places the partition and
the top, proves the partition's stitched netlist equal to its RTL and runs the
floorplan checks. The whole run took 4 minutes 29 seconds and ended with
``10 passed, 0 failed``.

The outline follows from the strip equation of the specification, section 9,
with the synthesized areas.

=================================== ==========================
Figure                              Value
=================================== ==========================
partition core at 52%               4,978 um2
partition outline                   52.164 x 98.550 um
center region                       37.7 x 98.5 um, 56.0% after repair
die                                 544.050 x 108.810 um (5.000:1)
channels                            9.85 to 9.90 um, end gaps 5.0 um
partition utilization, placed       53.58% with taps and repair cells
=================================== ==========================

Placement timing at the slow corner, with ideal clocks, is given below.

================ ======== ======= =====================================================
Level            WNS ps   TNS ps  Worst path
================ ======== ======= =====================================================
cpr_subcarrier   +38.1    0.0     symbol select register to angle-unit rotation stage
slioch_cpr       +83.9    0.0     window register to argmin index register
================ ======== ======= =====================================================

The partition's worst path runs from the select register, which fans out to
the constant multipliers of four angle units, into the rotation sum. Both
levels meet the period with margin before the clock tree.

The top's M6 track report gives the share of free M6 tracks that the nets
crossing each channel need. The busiest channel, beside the center on the
west, carries 727 nets on 1,378 free tracks (52.8%).

The partition's floorplan check was run on a DEF with ``rx_data[0]`` moved to
the east edge (``make cpr_subcarrier-check-bad``) and failed on its pin-side
item, as it should. The top's check was run once on a DEF with ``u_sc5``
turned to R0 and an rx pin moved, and failed on five items.

Excerpt of the top's worst path (build/slioch_cpr/place_timing.rpt), the
comparison chain of the argmin's first stage:

.. code-block:: text

   Startpoint: u_estimator.u_window.window_q[169]$_SDFF_PP0_
   Endpoint: u_estimator.u_argmin.g_group[1].g_real.index_q[0]$_DFF_P_
     3    3.98   61.21   77.19   77.19 ^ window_q[169]/QN (SDFHx1_ASAP7_75t_L)
     9    6.54   42.94   55.55  561.96 v _12795_/Y (OA332x2_ASAP7_75t_SL)
     4    3.62   32.17   48.03  778.26 v _13413_/Y (OA332x2_ASAP7_75t_SL)
                                 83.9   slack (MET)

Excerpt of the partition's worst path (build/cpr_subcarrier/place_timing.rpt):

.. code-block:: text

   Startpoint: u_angle_array.symbol[9]$_DFF_P_
   Endpoint: u_angle_array.g_angle[0].u_unit.rotated_q[7]$_DFF_P_
                                 38.05   slack (MET)

Not run at this stage: clock tree, routing, extraction and every sign-off check
that needs them.
