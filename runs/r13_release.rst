.. ===========================================================================
.. r13_release.rst : release 1.1, full rebuild and sign-off
.. ===========================================================================

=============================================
r13: release 1.1, full rebuild and sign-off
=============================================

``make signoff RELEASE=1 THREADS=8`` ran in the working folder on a new
machine, with an empty build folder. The build inputs were those of commit
61e33ac: the working tree then held commit 8efcdbf and the changes to
``checks/``, ``eco/``, ``Makefile``, ``handoff/handoff.mk`` and
``flow/common/layout_picture.py`` that commits e579cf2 and 61e33ac record.
The manifest therefore names 8efcdbf "with uncommitted changes". The
documents, among them ``doc/specification.rst``, which the sign-off reads
as a design file, changed after the run (commit 2bed5bd). The run was not
made from a clean clone in an empty environment, and that run of release
1.1 is still open.

The run rebuilt both levels of release 1.0 from RTL to GDS, applied the change
order, signed off the partition, release 1.0's top and the ECO'd top with the
release bars, ran the hierarchy and own checks on both tops, the ECO's report
and the hand-off of release 1.1, and exited 0 after 2 hours 25 minutes
(09:25 to 11:50 UTC).

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slioch_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
   5 passed, 0 failed                             (own checks, release 1.0's top)
   5 passed, 0 failed                             (own checks, ECO'd top)
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off

The three sign-off runs took about 18, 30 and 29 minutes, the hierarchy and
own checks of both tops 45 minutes and the hand-off 23 minutes.

1. Layouts
==========

The rebuilt final DEFs of release 1.0 are the same files as in run r11, and
the change order gave the same figures as in run r12.

=================== ========================
Layout              final.def SHA-256 begins
=================== ========================
partition           848d38925174b3ff
top, release 1.0    6f1d7c41ebfcb8ad
top, release 1.1    68948bfff784be7f
=================== ========================

The ECO's frozen check started from the second of these. Its figures were
435 cells added, 106 removed, none moved or resized and 863 nets rerouted,
against goals of 520, 128, 0, 0 and 1,110.

2. Figures
==========

Every figure of the sign-off reports equals those of runs r11 (partition and
release 1.0's top) and r12 (ECO'd top). The own checks gave the results
below.

================================ ========================= =========================
Check                            Release 1.0's top         ECO'd top
================================ ========================= =========================
flat timing, func, SS            setup +45.5, hold +22.9   setup +45.5, hold +23.0
flat timing, func, FF            setup +420.0, hold +5.9   setup +420.4, hold +6.0
skew across the hierarchy, SS    27.6 ps                   39.5 ps
skew across the hierarchy, FF    23.4 ps                   23.4 ps
scan shift                       4 and 38 chains           4 and 38 chains, chain 32
                                                           at 959 flops
four-state reset simulation      4,244 cycles              4,244 cycles
March C- on the final netlists   pass, planted fault found pass, planted fault found
SLVT share                       2.6% of 142,689 cells     2.6% of 143,018 cells
estimate loop                    9 cycles                  9 cycles
================================ ========================= =========================

Flat slack is in ps. The skew at SS rose because ``cfg_enable_q[2]`` hangs on
``clknet_leaf_25_clk``, to which the change order added 12 of the monitor's
registers, and is now the latest port register (435.6 ps against 423.2 ps).

The ECO report (``make eco-report``) gave the path slack of run r12 and the
drops below.

.. code-block:: text

   power  before    190.3 mW  after    190.2 mW
   VDD top    before  1.115 %  after  1.106 %  at FILLER_98_5140 (277.7, 27.0)
   VDD center before  1.115 %  after  1.106 %  at FILLER_98_5140 (277.7, 27.0)
   VSS top    before  1.002 %  after  1.000 %  at clkbuf_0_clk_partitions (291.7, 54.8)
   VSS center before  0.978 %  after  0.972 %  at clkbuf_3_9__f_clk (281.8, 31.6)

3. Bad inputs
=============

``make eco-own-checks-bad`` ran after the run on the ECO'd top and exited 0 in
740 s. Each check failed on its bad input, as it must: a bypassed flop of
chain 32 (958 of 959 flops traced, 75 of 129 bits returned), an unknown
``rx_valid``, a fault flag that differs from the planted SRAM fault, a
partition at 40% SLVT, three more registers in the estimate loop (12 cycles),
60% slower cells (setup -449.2 ps) and a late partition tree (326.5 ps of
skew).

4. Not checked
==============

The run was not made from a clean clone in an empty environment, and it took
2 hours 25 minutes, against 43 minutes for release 1.0's two levels in r11.

CI (``bash .ci/run``) on a clean clone of commit 2bed5bd, with only ``PATH``
and an empty ``HOME``, passed all 19 steps in 1,729 s (28 minutes 49
seconds), over its aim of about 20 minutes. ``eco-function`` took 781 s,
``cpr_subcarrier-function`` 297 s, the two early runs 313 s and
``slioch_cpr-bench`` 72 s.
