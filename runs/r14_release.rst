.. ===========================================================================
.. r14_release.rst : release 1.1, clean rebuild and sign-off
.. ===========================================================================

=============================================
r14: release 1.1, clean rebuild and sign-off
=============================================

A clean clone of commit 033dd29 ran ``make signoff RELEASE=1 THREADS=8
HANDOFF_RUN=r14`` in an empty environment (only ``PATH`` and an empty
``HOME``), with no build folder. It rebuilt both levels of release 1.0 from
RTL to GDS and their views, applied the change order to release 1.0's routed
top, ran the whole sign-off of the partition, of release 1.0's top and of the
ECO'd top with ``--release``, under which nothing may be pending, then the
hierarchy and own checks on both tops, the ECO's before-and-after report, the
hand-off of release 1.1 and the check of its constraint files. The run took
2 hours 33 minutes 49 seconds (15:27:26 to 18:01:15 UTC, 2026-12-24) and
exited 0. The hand-off manifest names commit 033dd29 with no uncommitted
changes.

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS slioch_cpr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   5 passed, 0 failed                             (own checks, release 1.0's top)
   5 passed, 0 failed                             (own checks, ECO'd top)
   manifest: 53 files, commit 033dd29, build/handoff/MANIFEST
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off

The lock check has nothing to compare in a clone outside the project's
working folder, so it is not applicable there; that is the one check fewer
than in run r13, which ran in the working folder. ``signoff lock`` in the
working folder at commit 9012ce2, whose ``signoff/`` folder is that of
033dd29, gives LOCK PASS (0 of 2 locked files missing or changed).

The partition's sign-off ended 16 minutes after the start, release 1.0's top
30 minutes later, the ECO'd top's 35 minutes after that; the hierarchy and
own checks of both tops with the ECO report took 54 minutes and the hand-off
with its constraint check 19 minutes. These times are read from the files'
modification times.

1. Layouts
==========

The three final DEFs are the same files as in run r13, so every figure that
the sign-off records equals r13's (and r11's and r12's).

=================== ========================
Layout              final.def SHA-256 begins
=================== ========================
partition           848d38925174b3ff
top, release 1.0    6f1d7c41ebfcb8ad
top, release 1.1    68948bfff784be7f
=================== ========================

The ECO's frozen check passed (5 of 5 items) from the second of these, with
the exceptions listed in ``eco/frozen.toml`` (106 placement changes and 59
clock-tree changes allowed).

2. Figures
==========

================================ ============== ============== ===============
Figure                           cpr_subcarrier slioch_cpr 1.0 slioch_cpr 1.1
================================ ============== ============== ===============
setup slack, SS                  +45.5 ps       +68.9 ps       +68.9 ps
hold slack                       +9.2 ps        +5.9 ps        +6.0 ps
timed endpoints                  16,822         26,651         27,005
cell area                        2,268 um2      3,302.5 um2    3,348.5 um2
power                            22 mW          190.26 mW      190.17 mW
flat timing, func, SS            \-             setup +45.5,   setup +45.5,
                                                hold +22.9     hold +23.0
flat timing, func, FF            \-             setup +420.0,  setup +420.4,
                                                hold +5.9      hold +6.0
skew across the hierarchy, SS    \-             27.6 ps        39.5 ps
skew across the hierarchy, FF    \-             23.4 ps        23.4 ps
SLVT share of the hierarchy      \-             2.6% of        2.6% of
                                                142,689 cells  143,018 cells
estimate loop                    \-             9 cycles       9 cycles
================================ ============== ============== ===============

The ECO report (``make eco-report``) gave the figures of r12 and r13:

.. code-block:: text

   unwrap  SS max  before 383.2 ps  after 330.8 ps
   monitor SS max  after  215.7 ps;  FF min 33.5 ps
   power      before 190.3 mW  after 190.2 mW
   VDD top    before 1.115 %   after 1.106 %
   VDD center before 1.115 %   after 1.106 %
   VSS top    before 1.002 %   after 1.000 %
   VSS center before 0.978 %   after 0.972 %

3. CI
=====

After the run, commit 9012ce2 put CI's 19 steps into three lanes that run
side by side at four threads each. ``bash .ci/run`` on a clean clone of
9012ce2, with only ``PATH`` and an empty ``HOME``, passed all 19 steps in
12 minutes 41 seconds (761 s for the steps), against 28 minutes 49 seconds
in order in run r13. The lane of the ECO's function checks sets the time:

.. code-block:: text

   lane 1  eco-config-check 0 s, eco-function 759 s, eco-check-wrap 1 s, eco-check-wrap-bad 1 s
   lane 2  cpr_subcarrier-function 306 s, slioch_cpr-bench 75 s, check-xprop 3 s, check-loop 1 s,
           check-loop-bad 0 s, check-mutant-proof 64 s, check-mutant-proof-bad 22 s
   lane 3  cpr_subcarrier-synth 12 s, slioch_cpr-synth 10 s, cpr_subcarrier-gpl 11 s,
           cpr_subcarrier-equiv 12 s, cpr_subcarrier-early 147 s, slioch_cpr-early 108 s,
           cpr_subcarrier-check 6 s, slioch_cpr-check 68 s
   19 passed, 0 failed in 761 s

``make ci`` in the working folder with short lanes, one of which held a step
that does not exist, printed "ci: failed: no-such-step" and "5 passed, 1
failed" and exited 2, after the other five steps had passed.

4. Not checked
==============

The run did not repeat ``make eco-own-checks-bad``, whose result on the same
ECO'd top is recorded in run r13. The lock check ran in the working folder,
not in the clone.
