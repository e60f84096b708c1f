.. ===========================================================================
.. r31_release.rst : releases 1.0 to 1.6 from one clean clone
.. ===========================================================================

=====================================================
r31: releases 1.0 to 1.6 from one clean clone
=====================================================

``make signoff RELEASE=1 THREADS=12 HANDOFF_RUN=r31`` ran in a clean clone
of commit ac5e134 with only ``PATH`` and an empty ``HOME``, from 10:16:10
to 11:52:56 UTC (1 h 36 min 46 s), and exited 2, because release 1.5's
lane fails at its end while release 1.5's ``tool:`` rows stand. Every other
step of the four lanes passed, release 1.6's among them.

1. Layout of the run
====================

.. code-block:: text

   layouts of every release in order                 242 s
   signoff-1100 (release 1.2)                       1395 s, exit 0
   signoff-lp (release 1.3)                         3006 s, exit 0
   signoff-1.1 (releases 1.0 and 1.1)               5014 s, exit 0
   signoff-spare-metal-fix (releases 1.4 to 1.6)    5563 s, exit 2

The lanes ran side by side at three threads each, with one whole sign-off
at a time at ten threads and one flat check or hand-off at a time.

2. Verdicts
===========

With the release bars (lock does not apply in a clone; ``signoff lock`` in
the working folder gave LOCK PASS):

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 28 passed
   SIGNOFF PASS slioch_cpr: 29 passed
   SIGNOFF PASS slioch_cpr_eco: 30 passed
   SIGNOFF PASS cpr_subcarrier_1100: 28 passed
   SIGNOFF PASS slioch_cpr_1100: 29 passed
   SIGNOFF PASS cpr_subcarrier_lp: 28 passed
   SIGNOFF PASS slioch_cpr_lp: 29 passed
   SIGNOFF PASS cpr_subcarrier_spare: 29 passed
   SIGNOFF PASS slioch_cpr_spare: 30 passed
   SIGNOFF FAIL slioch_cpr_metal (not signed off): 29 passed; failed: goals
   SIGNOFF PASS slioch_cpr_fix: 30 passed

Release 1.5's top fails on its two pending goals, which the release bars
do not accept (run r30, section 4). Release 1.6's top and every other
level pass.

3. Checks of each lane
======================

* Own checks: 5 of 5 and the hierarchy checks (flat timing and skew) on
  each of the seven tops; releases 1.5's and 1.6's lanes also run their bad
  inputs, each failing as it must.
* Drop-in checks: release 1.2 10 of 10; release 1.3 10 of 13 with its
  three arrival items under ``lp-dropin-clock-arrival``; releases 1.4, 1.5
  and 1.6 13 of 13 each; every bad input fails.
* Release 1.3's delay-line proofs, release 1.4's and 1.5's revision checks,
  spare distances and lists, release 1.5's mask layers (12 of 31 changed,
  all metal or via), release 1.6's twelve-angle check and proof: all pass,
  with their bad inputs failing.
* Hand-offs: releases 1.1 (53 files), 1.2 (53), 1.3 (54), 1.4 (56) and
  1.6 (56) pass with their constraint checks. Release 1.5's (57 files)
  fails on its MANIFEST, which holds the failing verdict, as it must; its
  constraint check passes.

4. Steps after the lanes
========================

At commit ac5e134 ``make signoff`` stopped when a lane failed, so the steps
after the lanes ran by hand in the same clone and environment (7 s):

.. code-block:: text

   lp-reference-check, spare-reference-check, metal-reference-check   pass
   spare-report, metal-report, fix-report                             written
   release-digests                                                    all 11 final DEFs OK
   release-digests-bad                                                fails, as it must
   fix-reference-check                                                failed

fix-reference-check compared the whole file, and fix/reference_arrivals.json
holds the verdict of run r30, OPEN, where this run's report of release
1.5's top, with the release bars, gives FAIL. The arrivals agree. The check
now compares the level and its arrivals and prints a verdict that differs,
and on this run's report it passes:

.. code-block:: text

   reference_arrivals: fix/reference_arrivals.json agrees with build/signoff/slioch_cpr_metal/report.json
     (verdict FAIL there, OPEN in the run that the file names)

An arrival moved by 6 ps in a copy of the report still fails it. ``make
signoff`` now runs the steps after the lanes whatever the lanes gave, and
fails at its end.
