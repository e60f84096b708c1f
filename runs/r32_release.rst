.. ===========================================================================
.. r32_release.rst : releases 1.0 to 1.6 with the bench test of tdo
.. ===========================================================================

====================================================================
r32: releases 1.0 to 1.6 with release 1.6's test of tdo under trst_n
====================================================================

``make signoff RELEASE=1 THREADS=12 HANDOFF_RUN=r32`` ran in a clean clone
of commit 6f6cfe1 with only ``PATH`` and an empty ``HOME``, from 01:29:43
to 04:39:09 UTC (3 h 9 min 26 s), and exited 2, because release 1.5's
lane fails at its end while release 1.5's ``tool:`` rows stand. Commit
6f6cfe1 adds the test ``tdo_reset`` and the check of ``tdo`` while
``trst_n`` is low to release 1.6's bench, and ``make fix-tdo-reset-bad``
to release 1.6's lane (release notes, section 1.3); it changes no source
of any layout. The run took longer than run r31 (1 h 37 min) on a machine
that runs each step more slowly: the lanes of releases 1.2 and 1.3 took
2430 and 5293 s against 1395 and 3006 s.

1. Layout of the run
====================

.. code-block:: text

   layouts of every release in order                 451 s
   signoff-1100 (release 1.2)                       2430 s, exit 0
   signoff-lp (release 1.3)                         5293 s, exit 0
   signoff-1.1 (releases 1.0 and 1.1)               9520 s, exit 0
   signoff-spare-metal-fix (releases 1.4 to 1.6)   10900 s, exit 2

2. Verdicts
===========

With the release bars (lock does not apply in a clone):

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

Every figure of runs/signoff.csv (167 rows) is the same in this run's
reports. Release 1.5's top fails on its two pending goals, as in run r31.

3. Release 1.6's bench
======================

The sign-off of release 1.6's top ran the new bench on the RTL (17 of 17),
in gate-level simulation on the synthesized and the final netlist from
four start states each (24 of 24), and in the mutant and coverage checks:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
      final/test=tap,identifiers,start_at_reset,tdo_reset,seed=8 passes from seed1, seed2, seed3, ones
   PASS  mutants      27 of 30 caught, control 20 of 20
   PASS  coverage     lines 478 of 478, branches 245 of 245

The tap run prints:

.. code-block:: text

   tdo reset: 0 within 0.5 ns of trst_n and while it was low, from 1 in Shift-DR with tck stopped and in Shift-IR with tck running

The surviving mutants are run r30's: 17, 20 and 26. ``make
fix-tdo-reset-bad`` in release 1.6's lane failed the bench as it must,
the tap run with 12 errors and the other eleven runs passing:

.. code-block:: text

   FAIL  bench        16 of 17 items passed
   ERROR at 41354800 ns, cycle 301: tdo is 1 0.5 ns after trst_n fell in Shift-DR with tck stopped
   ERROR at 41414800 ns, cycle 361: tdo is 1 60.5 ns after trst_n fell in Shift-DR with tck stopped
   ERROR at 41421300 ns, cycle 367: tdo is 1 at a rising edge of tck while trst_n is low
   fix-bench fails on a TAP whose trst_n leaves tdo as it was, as it must

The bench prints its times in picoseconds with the unit ns. In the working
tree, the same one-line edit made in rtl/cpr_tap.v itself made ``make
fix-bench`` fail in the same way (16 of 17), and release 1.6's bench
before commit 6f6cfe1, run on the faulty copy, passed 17 of 17.

4. Checks of each lane
======================

* Own checks: 5 of 5 and the hierarchy checks on each top; releases 1.5's
  and 1.6's lanes also run their bad inputs, each failing as it must.
* Drop-in checks: release 1.6 13 of 13 against release 1.5, with every bad
  input failing; the other releases as in run r31.
* Release 1.6's twelve-angle check (37,360 words, X1 0x5a5a) and proof
  pass, with their bad inputs failing.
* Hand-offs: release 1.6's has 56 files and its constraint check passes;
  release 1.5's (57 files) fails on its MANIFEST, as in run r31.
* After the lanes: the four reference-arrival checks pass (release 1.5's
  report gives FAIL where fix/reference_arrivals.json names OPEN, and the
  arrivals agree), the reports of releases 1.4 to 1.6 are written, and all
  eleven released final DEFs match flow/released_layouts.sha256, with the
  bad input failing.
