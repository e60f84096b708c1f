.. ===========================================================================
.. r21_release.rst : releases 1.1, 1.2 and 1.3 from one clean clone
.. ===========================================================================

======================================================
r21: every release from a clean clone, release bars on
======================================================

A clean clone of commit 4bd8820 ran ``make signoff RELEASE=1 THREADS=12
HANDOFF_RUN=r21`` in an environment of ``PATH`` and an empty ``HOME``, with
the kit locations that the Makefile gives by default and no build folder.
``make signoff`` runs ``signoff-1.1`` (release 1.0's levels and release
1.1's change order, their sign-off, own checks, report and hand-off),
``signoff-1100`` (the 1.1 GHz grade of release 1.2 from synthesis, its
sign-off, own checks, drop-in check and hand-off), ``signoff-lp`` (release
1.3 from synthesis, its proofs, sign-off, own checks, drop-in check,
hand-off and power breakdown) and last ``release-digests`` with its bad
input.

The run took 4 hours 1 minute 12 seconds (08:21:58 to 12:23:10 UTC) and
stopped with exit code 2 in ``handoff-lp``, after all seven sign-offs and
every own check had passed. Release 1.3's test view runs the March C- bench
on the final netlists with the cell models of ``build/checks``, which
release 1.1's steps had written from the LVT and SLVT Liberty alone, so the
simulator found no model of ``SDFHx1_ASAP7_75t_R``. In run r20 release 1.3
ran alone and wrote those models with the RVT cells. Commit fe2f29c gives
release 1.3's hand-off the cell models of its own checks
(``build/lp/checks``), which ``lp-own-checks`` writes with the RVT cells,
and changes nothing else that the run reads. The clone was moved to that
commit, and the remaining steps ran in it with no layout or sign-off redone
(section 4).

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS slioch_cpr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cpr_subcarrier_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_subcarrier_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   5 passed, 0 failed                             (own checks, release 1.0's top)
   5 passed, 0 failed                             (own checks, release 1.1's top)
   5 passed, 0 failed                             (own checks, 1.1 GHz grade's top)
   5 passed, 0 failed                             (own checks, release 1.3's top)

Every report carries ``release: true``. The lock check is not applicable in
a clone; ``signoff lock`` in the working folder gives LOCK PASS on the same
``signoff/`` files.

============================= ============ ============ ============ ===========
Level                         power (mW)   setup (ps)   hold (ps)    excepted
============================= ============ ============ ============ ===========
partition, release 1.1        22.000       +45.5        +9.2         0
top, release 1.0              190.26       +68.9        +5.9         2,392
top, release 1.1              190.17       +68.9        +6.0         2,496
partition, 1.1 GHz grade      24.148       +29.3        +7.8         0
top, 1.1 GHz grade            209.85       +70.2        +4.4         2,496
partition, release 1.3        20.834       +30.3        +9.8         0
top, release 1.3              178.40       +51.3        +2.6         5,038
============================= ============ ============ ============ ===========

Release 1.3's top counts 11.727 mW in its own cells. Every figure equals
that of runs r17 (releases 1.1 and 1.2) and r19 and r20 (release 1.3).

2. Layouts
==========

Every final DEF and GDS equals the released file. ``release-digests``
checks the DEFs against ``flow/released_layouts.sha256`` (section 4).

====================== ================== ==================
Layout                 final.def begins   final.gds begins
====================== ================== ==================
partition, 1.1         848d38925174b3ff   ec0c0b7704132017
top, 1.0               6f1d7c41ebfcb8ad   fedd8ab159e4119e
top, 1.1               68948bfff784be7f   9253d8686394e5cc
partition, 1.1 GHz     4b9d4b3ff0f15c70   acca7afa239f644d
top, 1.1 GHz           bcfcadc0f5cf38c6   9999958fba4db80b
partition, 1.3         ad481941f8af494c   cc38618cf359235b
top, 1.3               c798f539e2cb2218   7cdd4e7e683cc56b
====================== ================== ==================

3. Checks of each release
=========================

Release 1.1: the hierarchy checks and own checks of both tops gave run r17's
figures (flat setup +45.5 ps at SS, hold +6.0 ps at FF, skew 39.5 ps at SS
and 23.4 ps at FF after the change order), the change order's report gave
the unwrap path at 330.8 ps and the monitor at 215.7 ps, and the hand-off
wrote 53 files with every constraint file within 1 ps of sign-off.

Release 1.2: the grade's own checks passed in every mode (flat setup
+29.3 ps, hold +4.3 ps in shift at FF, skew 31.4 ps and 20.0 ps), the
drop-in check found all 10 items equal to release 1.1's, and the grade's
hand-off wrote 53 files with its constraint check passing.

Release 1.3: ``lp-reference-check`` found the kept arrivals equal to release
1.1's top report of this run, ``lp-proof`` passed (phase delay 50 cycles,
window 24 cycles, bounded model checking; commit 4bd8820 had no induction
jobs yet), and the own checks gave run r19's figures:

.. code-block:: text

   PASS: flat timing func SS: setup WNS 30.3 ps (TNS 0.0), hold WNS 32.7 ps (TNS 0.0)
   PASS: flat timing func FF: setup WNS 405.5 ps (TNS 0.0), hold WNS 2.6 ps (TNS 0.0)
   PASS: flat timing shift FF: setup WNS 4695.2 ps (TNS 0.0), hold WNS 7.3 ps (TNS 0.0)
   PASS: hierarchy skew func SS: 37.5 ps over 3440 port registers (limit 100.0)
   PASS: hierarchy skew func FF: 28.6 ps over 3440 port registers (limit 100.0)
   FAIL: clk arrival SS: reference 421.11 ps, new 436.80 ps, difference +15.69 ps, more than 5 ps
   FAIL: clk arrival TT: reference 304.45 ps, new 317.14 ps, difference +12.69 ps, more than 5 ps
   FAIL: clk arrival FF: reference 236.32 ps, new 247.19 ps, difference +10.87 ps, more than 5 ps
   dropin: FAIL, 3 of 13 items fail

The drop-in check failed on the three clock arrivals only, the listed miss,
which the run passes over. ``lp-dropin-bad`` failed, as it must, on a top pin
moved by one track, on a partition pin moved to another layer and on release
1.1's SS arrival moved by 6 ps.

4. Remaining steps at fe2f29c
=============================

In the clone at commit fe2f29c, ``make handoff-lp``, ``make
handoff-sdc-check-lp``, ``make lp-breakdown``, ``make release-digests`` and
``make release-digests-bad`` ran one after another in the same environment,
from 12:25:37 to 12:34:14 UTC (8 min 37 s), and passed. The hand-off's
March C- run on the final netlists passed with no fail flag, and the
hand-off wrote 54 files. Every constraint file gave the sign-off's slack
within 1 ps and its endpoints. The breakdown gave 20.834 mW and 11.727 mW,
and all seven final DEFs matched their released digests, while a list with
one digest changed failed.

.. code-block:: text

   memory BIST: 2 status scans, done 1, busy 0, fail flags 0000000000000000, expected 0000000000000000
   manifest: 54 files, commit fe2f29c, build/handoff_lp/MANIFEST
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off
   total 20.834 mW (internal 16.539, switching 4.029, leakage 0.266)
   total 11.727 mW (internal 7.338, switching 4.372, leakage 0.017)
   build/cpr_subcarrier_lp/final.def: OK
   build/slioch_cpr_lp/final.def: OK
   release-digests-bad: a changed digest fails, as it must

The whole of ``make signoff`` therefore ran in one clean clone, but not at
one commit: the steps up to the release's hand-off at 4bd8820, and the rest
at fe2f29c. The changes between them (section 5 and the fix) touch no
layout script, RTL, constraint or sign-off configuration. Of the steps that
ran before the stop, only the delay-line proofs changed since: commit
dec6062 adds their induction jobs, which ran in the working folder.

5. Runs beside it
=================

These ran in the working folder on the layouts of runs r19 and r20, which
this run rebuilt to the same digests, at the commits named.

* ``make lp-mode-power`` and ``make lp-mode-power-1.1`` (commit 60ba7e5):
  the power of the shift and BIST modes, in the specification's section
  13.5. The block draws 12.349 mW in shift and 126.847 mW in BIST against
  12.865 mW and 135.537 mW for release 1.1's final netlists.
* ``make lp-reset-reach`` and ``make lp-reset-reach-bad`` (commit 60ba7e5):
  the bound on ``rst_n`` reaches 649 endpoints in release 1.1 and 1,920 in
  release 1.3 in shift at SS, as the sign-off counts. 1,271 more lie in the
  estimate window (428 and 1,699), whose eight rows load zeros in reset.
  A count of 1,919 fails.
* ``make lp-proof`` and ``make lp-proof-bad`` (commit dec6062): both rings
  are proved by k-induction besides bounded model checking, and every job
  fails on each of the four wrong copies.

  .. code-block:: text

     proof phase_delay_bmc: PASS (bmc, 50 cycles, PHASE_W 2, smtbmc yices, 55.4 s)
     proof window_bmc: PASS (bmc, 24 cycles, N_ANGLES 2, SUM_W 9, smtbmc yices, 19.3 s)
     proof phase_delay_prove: PASS (prove, 6 cycles, PHASE_W 2, smtbmc --syn yices, 33.6 s)
     proof window_prove: PASS (prove, 12 cycles, N_ANGLES 2, SUM_W 9, smtbmc --syn yices, 18.4 s)
     8 of 8 bad proofs failed

* ``make check-mutant-proof`` and ``make check-mutant-proof-bad`` (commit
  f7f073d): the angle array equals each of the two control mutants that
  survive release 1.3's partition check (101 and 108, its clock gate held
  open) at its outputs in every cycle, for resets of two cycles or more,
  with one angle unit. Both bad twins fail, 6 of 6 in all.

6. CI
=====

``bash .ci/run`` on a clean clone of commit fe2f29c, with only ``PATH`` and
an empty ``HOME``, ran from 12:26:46 to 12:40:55 UTC and passed all 34
steps in 843 s. The lanes took 749 s, 840 s and 837 s at four threads each.
Lane 1 now ends with ``lp-proof-bad`` (73 s), and lane 2 holds
``lp-proof`` (106 s) and ``check-mutant-proof`` (126 s) with their new
jobs. For its first eight minutes CI ran beside the steps of section 4.
