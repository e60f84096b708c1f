.. ===========================================================================
.. r18_power_breakdown.rst : release 1.1's power by kind and unit, and plan
.. ===========================================================================

=======================================================
r18: release 1.1's power apart, estimate and fix plan
=======================================================

Release 1.1 draws 22.00 mW in the partition and 14.97 mW in the top's own
cells on the power-virus workload at the typical corner (run r17, the same
layouts as r14). Before the release's first layout the sign-off's
per-instance power of both levels was taken apart by ``make
lp-breakdown-1.1`` (``lp/breakdown.py``) and three threshold swaps were
priced on the same activity by ``make lp-vt-estimate-1.1``
(``lp/vt_estimate.tcl``). The breakdown puts a cell into one kind by its
master and the name that the flow gave it, and into the unit of its
register or of the nearest register that its output reaches.

1. Partition
============

.. code-block:: text

   total 22.000 mW (internal 17.454, switching 4.271, leakage 0.275)
   kind               cells   internal  switching   leakage  total mW
   macro                  2     10.760      0.147     0.258    11.165
   sequential          2651      4.341      0.730     0.007     5.078
   combinational      10601      1.506      2.079     0.008     3.594
   clock                161      0.517      0.993     0.000     1.510
   hold buffer          947      0.256      0.076     0.001     0.332
   repair buffer        510      0.075      0.245     0.001     0.321

By unit the angle array draws 6.25 mW, the derotator 2.37 mW, the phase
delay 0.49 mW, the port registers and their logic 0.59 mW and the SRAMs'
write and read logic 0.70 mW. The 240 bits of the phase delay's shift
register draw 0.35 mW, although the phase they hold changes in under 1% of
cycles. Of the 947 hold buffers, 543 end at flop data pins, 301 at scan
inputs and 103 at SRAM inputs. Leakage is 0.275 mW, almost all of it the
SRAMs', so threshold choice matters for the internal power of the cells,
not for their leakage.

.. code-block:: text

   vt estimate: build/signoff/cpr_subcarrier as signed off 22.000 mW
   vt estimate: scan flops to RVT ( 2651 cells) 21.795 mW, -0.204 mW against the run
   vt estimate: buffers    to RVT ( 1506 cells) 21.703 mW, -0.297 mW against the run
   vt estimate: every cell to RVT (76091 cells) 21.353 mW, -0.647 mW against the run

2. Top
======

.. code-block:: text

   total 14.966 mW (internal 10.090, switching 4.838, leakage 0.038)
   kind               cells   internal  switching   leakage  total mW
   sequential          3826      5.864      0.497     0.010     6.371
   repair buffer       8600      1.842      2.065     0.018     3.924
   clock                358      0.803      1.304     0.001     2.107
   hold buffer         5033      1.123      0.463     0.005     1.590
   combinational       6241      0.459      0.510     0.005     0.974

   hold buffers by endpoint kind
     macro pin          408     0.194 mW
     other             2368     0.664 mW
     output port        788     0.401 mW
     scan input        1469     0.331 mW

The estimator draws 12.9 mW of the 14.97, and its window 4.26 mW: the
history of eight rows of 180 bits is a shift register, so all 1,440 flops
are clocked in every cycle. The 8,600 repair buffers are mostly the
distance and symbol buses across the 544 um strip. Of the 5,033 hold
buffers, which reached the repair's cap of 20% of the cells, 408 end at
partition pins, 1,469 at scan inputs, 788 at output ports, and 2,368 at
data pins, of which 1,602 are the estimator's distance registers behind
the partitions' outputs. Only the 408 need the 20 ps margin for the
partitions' balance after routing (design review P2).

.. code-block:: text

   vt estimate: build/signoff/slioch_cpr_eco as signed off 14.966 mW
   vt estimate: scan flops to RVT ( 3812 cells) 14.668 mW, -0.298 mW against the run
   vt estimate: buffers    to RVT (13997 cells) 14.270 mW, -0.696 mW against the run
   vt estimate: every cell to RVT (408280 cells) 14.167 mW, -0.799 mW against the run

3. Fixes, estimates and order
=============================

The goals ask for 1.10 mW in the partition and 1.50 mW in the top's own
cells. The table gives each fix, its expected saving on the figures above,
its cost in timing and the order in which it went in.

===== ========================================== ========== ========== =============================================
Order Fix                                        Partition  Top own    Cost
===== ========================================== ========== ========== =============================================
1     RVT scan flops                             -0.20 mW   -0.30 mW   clock to output about 8 ps slower at SS; fewer
                                                                       hold buffers
2     RVT in synthesis, power recovery after     up to      up to      slack of about 20 ps given up at SS; repair
      the tree (repair_timing -recover_power)    -0.35 mW   -0.10 mW   swaps back where paths miss
3     Top's 20 ps hold margin only on paths      \-         -1.0 mW    none at sign-off; the balance after routing
      into partition pins (P2)                                         is still covered where it acts
4     Phase delay as a ring of 40 words behind   -0.25 mW   \-         a 40-way read select (area about equal)
      two levels of clock gates
5     Window as a ring of 8 rows, one clock      \-         -1.6 mW    an 8-way read select of 180 bits (+100 um2)
      gate a row
6     RVT clock buffers in the partition         -0.09 mW   \-         insertion delay about 10 ps longer, which the
                                                                       RVT flops' lighter clock pins give back
===== ========================================== ========== ========== =============================================

Fixes 1 to 3 are settings of ``GRADE=lp`` (``flow/*/settings.tcl``); 4 and 5
are ``lp/rtl.patch`` on a copy of release 1.1's patched sources. The
estimates add up to about -0.9 mW in the partition, short of the goal by
0.2 mW, and -3.0 mW in the top. The partition's remainder was to come from
the clock tree (leaf clusters, buffer count) and from the hold buffers
that the RVT flops leave, judged by layouts (run r19).
