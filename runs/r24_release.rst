.. ===========================================================================
.. r24_release.rst : every release from one clean clone of one commit
.. ===========================================================================

=================================================================
r24: releases 1.0 to 1.4 from one clean clone, release bars on
=================================================================

A clean clone of commit 8c4d7c3 ran ``make signoff RELEASE=1 THREADS=12
HANDOFF_RUN=r24`` from start to end in an environment of ``PATH`` and an
empty ``HOME``, with the kit locations that the Makefile gives by default
and no build folder. It rebuilt every release from synthesis, signed off all
nine levels with the release bars, ran every own check, drop-in check and
hand-off, and checked every released final DEF digest. The run took
3 hours 26 minutes 5 seconds (18:22:24 to 21:48:29 UTC on 2026-12-25) and ended with exit code 0.

1. Layout of the run
====================

``make signoff`` has three parts:

* Layouts: ``signoff-layouts`` builds the layouts, views and bump maps of
  every release in order at 12 threads, because each later release starts
  from an earlier one's: release 1.0's partition and top, release 1.1's
  change order, the 1.1 GHz grade, release 1.3 and release 1.4's two change
  orders.
* Lanes: the four releases' runs then go side by side, a lane each at 3
  threads (``RELEASE_LANES``): ``signoff-1.1`` (release 1.0's partition and
  top and release 1.1's change order), ``signoff-1100``, ``signoff-lp`` and
  ``signoff-spare``. A whole sign-off takes up to 22 GB, so each waits for
  the sign-off slot and runs alone in it at 10 threads; each flat check and
  hand-off waits for the check slot (``RELEASE_SLOTS``). Proofs, drop-in,
  spare-distance and revision checks run beside them.
* End: the reference arrivals of releases 1.1 and 1.3 against this run's
  top reports (``lp-reference-check``, ``spare-reference-check``), release
  1.4's sign-off figures against release 1.3's (``spare-report``), and the
  nine released final DEF digests with their bad input.

The first attempt, at commit f254f41 (17:39 to 17:48 UTC), stopped after
8 minutes in the layouts: release 1.4's revision patch read the partition's
pin directions from release 1.3's sign-off views, which only release 1.3's
lane writes. In the working folder those views were there from earlier
runs. Commit 8c4d7c3 has the patch read them from the timing model that
release 1.3's partition layout writes, which gives the same patch file
byte for byte and the same final DEF digest, and moves ``spare-report``,
which reads release 1.3's sign-off, from release 1.4's lane to the end. The
run of this record started again from an empty clone at that commit.

2. Time of each part
====================

================================ =========== =========== ==========
Part                             from (UTC)  to (UTC)    time
================================ =========== =========== ==========
layouts, every release           18:22:25    18:31:41    556 s
lane signoff-1100                18:31:41    19:38:48    4,027 s
lane signoff-spare               18:31:41    20:18:01    6,380 s
lane signoff-lp                  18:31:41    20:54:47    8,586 s
lane signoff-1.1                 18:31:41    21:48:20    11,799 s
end steps                        21:48:20    21:48:29    9 s
whole run                        18:22:24    21:48:29    12,365 s
================================ =========== =========== ==========

The sign-off slot held the nine whole sign-offs one after another, in the
order in which the lanes reached it. Each run's end is the time of its
report file, and its time is the latest finish of its checks that the
report gives, counted from the run's start.

================================ ========== =========== ==========
Sign-off (10 threads)            lane       ended (UTC) time
================================ ========== =========== ==========
cpr_subcarrier                   1.1        18:42:17    631 s
cpr_subcarrier_1100              1100       18:52:56    627 s
slioch_cpr_1100                  1100       19:14:19    1,265 s
cpr_subcarrier_spare             spare      19:27:22    771 s
slioch_cpr_spare                 spare      19:49:32    1,296 s
cpr_subcarrier_lp                lp         20:01:26    700 s
slioch_cpr_lp                    lp         20:23:10    1,284 s
slioch_cpr                       1.1        20:46:42    1,400 s
slioch_cpr_eco                   1.1        21:08:42    1,310 s
================================ ========== =========== ==========

The slot was busy from 18:31:41 to 21:08:42, 2 hours 37 minutes of the
run, so the sign-offs set the run's length. Release 1.1's lane reached the
slot last for its two tops, and its own checks, change-order report,
hand-off and constraint check took the 40 minutes after them. Run r21 took
4 hours 1 minute for seven levels one after another; this run took 3 hours
26 minutes for nine, within the five hours allowed.

Memory, sampled each minute, peaked at 35.8 GB of the machine's 47 GB at
20:29, while release 1.3's top signed off beside its flat checks.

3. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS slioch_cpr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cpr_subcarrier_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_subcarrier_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_subcarrier_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
   5 passed, 0 failed                             (own checks of each of the five tops)
   reference_arrivals: lp/reference_arrivals.json agrees with build/signoff/slioch_cpr_eco/report.json
   reference_arrivals: spare/reference_arrivals.json agrees with build/signoff/slioch_cpr_lp/report.json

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
partition, release 1.4        20.835       +30.3        +9.8         0
top, release 1.4              178.40       +50.4        +2.6         5,046
============================= ============ ============ ============ ===========

Every figure equals that of runs r21 (releases 1.0 to 1.3) and r23 (release
1.4). Release 1.4's top counts 11.730 mW in its own cells and its partition
at 20.835 mW.

4. Layouts
==========

``release-digests`` found every final DEF equal to its released digest in
``flow/released_layouts.sha256``, and its bad input, with one digest
changed, failed as it must:

.. code-block:: text

   build/cpr_subcarrier/final.def: OK
   build/slioch_cpr/final.def: OK
   build/eco/slioch_cpr/final.def: OK
   build/cpr_subcarrier_1100/final.def: OK
   build/slioch_cpr_1100/final.def: OK
   build/cpr_subcarrier_lp/final.def: OK
   build/slioch_cpr_lp/final.def: OK
   build/cpr_subcarrier_spare/final.def: OK
   build/slioch_cpr_spare/final.def: OK
   release-digests-bad: a changed digest fails, as it must

5. Checks of each release
=========================

Releases 1.0 to 1.3 gave run r21's figures in their own checks (flat
setup +45.5 ps and hold +5.9 / +6.0 ps at FF for the tops of releases 1.0
and 1.1, +29.3 / +4.3 ps for the 1.1 GHz grade, +30.3 / +2.6 ps for release
1.3, and skew 27.6, 39.5, 31.4 and 37.5 ps at SS), in release 1.1's
change-order report (unwrap 330.8 ps, monitor 215.7 ps at SS) and in their
drop-in checks. Release 1.3's drop-in check passed 10 of 13 items with its
three clock arrivals listed under ``lp-dropin-clock-arrival`` in
``signoff/pending`` (+15.69, +12.69, +10.87 ps at SS, TT, FF). Its bad
inputs failed, as they must: a top pin moved by one track, a partition pin
on another layer, the SS arrival moved by 6 ps, the row with nothing under
it failing, and an arrival miss that no row lists. The four hand-offs
wrote 53, 53, 54 and 56 files with their manifests at commit 8c4d7c3, and
each constraint check found every slack within 1 ps of the sign-off's.

Release 1.4 gave run r23's figures:

.. code-block:: text

   PASS: flat timing func SS: setup WNS 30.3 ps (TNS 0.0), hold WNS 32.5 ps (TNS 0.0)
   PASS: flat timing func FF: setup WNS 404.9 ps (TNS 0.0), hold WNS 2.6 ps (TNS 0.0)
   PASS: flat timing shift FF: setup WNS 4695.0 ps (TNS 0.0), hold WNS 7.2 ps (TNS 0.0)
   PASS: hierarchy skew func SS: 37.6 ps over 3440 port registers (limit 100.0)
   PASS: hierarchy skew func FF: 28.7 ps over 3440 port registers (limit 100.0)
   CHECK PASS spare distance                           (both levels; bad inputs fail)
   CHECK PASS revision: each of the 12 bits changes exactly its own bit of ID or IDCODE
   CHECK FAIL revision: 1 of 12 bits wrong (ID[0])     (bad input, as it must)
   dropin: PASS, all 13 items agree                    (bad inputs fail)
   manifest: 56 files, commit 8c4d7c3, build/handoff_spare/MANIFEST
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off

``spare-report`` at the end of the run compared both levels' sign-off
figures with release 1.3's of the same run:

.. code-block:: text

   compare cpr_subcarrier: build/signoff/cpr_subcarrier_lp (PASS) against build/signoff/cpr_subcarrier_spare (PASS)
     setup slack, ps                30.287       30.277     -0.010
     hold slack, ps                  9.798        9.796     -0.002
     power, mW                      20.834       20.835     +0.001
     power less macros, mW           9.673        9.675     +0.001
     clock skew, ps                 21.519       21.480     -0.039
     placed cells                14378.000    14714.000   +336.000
     cell area, um2               2222.721     2266.461    +43.740
     wire length, um             57366.819    57663.399   +296.580
     cells added                         -      336.000
     cells removed                       -        0.000
     nets rerouted                       -       89.000
     IR drop VDD, %                  0.537        0.537     +0.000
     IR drop VSS, %                  0.419        0.419     +0.000
   compare slioch_cpr: build/signoff/slioch_cpr_lp (PASS) against build/signoff/slioch_cpr_spare (PASS)
     setup slack, ps                51.290       50.431     -0.859
     hold slack, ps                  2.563        2.553     -0.010
     power, mW                     178.399      178.402     +0.002
     power less macros, mW          11.727       11.730     +0.002
     clock skew, ps                 10.536       10.583     +0.047
     placed cells                19891.000    20439.000   +548.000
     cell area, um2               3179.563     3244.152    +64.589
     wire length, um            274776.429   276454.474  +1678.045
     cells added                         -      607.000
     cells removed                       -       71.000
     nets rerouted                       -      547.000
     IR drop VDD, %                  1.016        1.016     +0.000
     IR drop VSS, %                  0.884        0.885     +0.000

6. Continuous integration
=========================

``bash .ci/run`` on a clean clone of commit 8c4d7c3, with only ``PATH`` and
an empty ``HOME``, passed all 38 steps in 876 s (21:48:45 to 22:03:28 UTC,
after the release run had ended). Its lanes took 800, 874 and 837 s at four
threads each, against 709, 836 and 776 s at commit 748e519 (run r23); the
steps are the same, and commit 8c4d7c3 changes none that CI runs.

7. Not checked here
===================

The run's lanes write no time stamp for each step inside a lane; the times
of section 2 come from the lane logs' start and end lines, the sign-off
reports and the time of each report file. The memory figure is a sample a
minute, so shorter peaks are not seen.
