.. ===========================================================================
.. r17_release.rst : release 1.2, both grades rebuilt and signed off
.. ===========================================================================

================================================
r17: release 1.2, both grades from a clean clone
================================================

A clean clone of commit 9e64feb ran ``make signoff RELEASE=1 THREADS=12
HANDOFF_RUN=r17`` in an empty environment (only ``PATH`` and an empty
``HOME``), with no build folder. ``make signoff`` runs ``make signoff-1.1``,
which rebuilt release 1.0's levels and release 1.1's change order and signed
off all three with ``--release``, with the own checks, the change order's
report and release 1.1's hand-off, and then ``make signoff-1100``, which built
the 1.1 GHz grade from synthesis, signed off both of its levels with
``--release``, ran the own checks on its top, the drop-in check against
release 1.1 and the grade's hand-off. The run took 2 hours 54 minutes 4
seconds (23:13:00 on 2026-12-24 to 02:07:04 on 2026-12-25 UTC) and exited 0.
Commits after 9e64feb change only documents, records and ``tools/README.rst``.

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS slioch_cpr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cpr_subcarrier_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   5 passed, 0 failed                             (own checks, release 1.0's top)
   5 passed, 0 failed                             (own checks, release 1.1's top)
   5 passed, 0 failed                             (own checks, 1.1 GHz grade's top)
   manifest: 53 files, commit 9e64feb, build/handoff/MANIFEST
   manifest: 53 files, commit 9e64feb, build/handoff_1100/MANIFEST
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off
   dropin: PASS, all 10 items agree

The lock check has nothing to compare in a clone outside the working folder,
so it is not applicable there. ``signoff lock`` in the working folder, whose
``signoff/`` and locked files are those of 9e64feb, gives LOCK PASS.

1. Release 1.1
==============

The three final DEFs are the released files, and every figure that the
sign-off records equals run r14's. The GDS files have the digests of run
r16, written without time stamps.

=================== ================== ==================
Layout              final.def begins   final.gds begins
=================== ================== ==================
partition           848d38925174b3ff   ec0c0b7704132017
top, release 1.0    6f1d7c41ebfcb8ad   fedd8ab159e4119e
top, release 1.1    68948bfff784be7f   9253d8686394e5cc
=================== ================== ==================

The own checks passed on both tops (5 of 5 each), and the hierarchy checks
gave r14's figures (flat setup +45.5 ps at SS, hold +6.0 ps at FF, skew
39.5 ps at SS and 23.4 ps at FF after the change order). The change order's
report gave the figures of runs r12 to r14 (unwrap path 330.8 ps, monitor
215.7 ps, power 190.2 mW, VDD 1.106%). Release 1.1's hand-off wrote 53 files
(``manifest: 53 files, commit 9e64feb``), and every slack of its constraint
files lay within 1 ps of the sign-off's.

2. The 1.1 GHz grade
====================

The grade's layouts are run r16's files, so every figure equals r16's, and
the record check compared them with ``runs/signoff.csv`` (17 of 17 figures
at the top).

=================== ================== ==================
Layout              final.def begins   final.gds begins
=================== ================== ==================
partition, 1.1 GHz  4b9d4b3ff0f15c70   acca7afa239f644d
top, 1.1 GHz        bcfcadc0f5cf38c6   9999958fba4db80b
=================== ================== ==================

.. code-block:: text

   figures: ... power_mw=209.85 period_ns=0.909 setup_slack_ns=0.070245 hold_slack_ns=0.004441
            timed_endpoints=27005 exceptions=17 excepted_endpoints=2496
   PASS: flat timing func SS: setup WNS 29.3 ps (TNS 0.0), hold WNS 23.2 ps (TNS 0.0)
   PASS: flat timing func FF: setup WNS 318.5 ps (TNS 0.0), hold WNS 4.4 ps (TNS 0.0)
   PASS: hierarchy skew func SS: 31.4 ps over 3440 port registers (limit 100.0)
   PASS: hierarchy skew func FF: 20.0 ps over 3440 port registers (limit 100.0)
   dropin: PASS, all 10 items agree
   manifest: 53 files, commit 9e64feb, build/handoff_1100/MANIFEST

The partition's mutant check counted 27 of 30 again (survivors 7, 8 and 25),
and release 1.1's partition 28 of 30 (survivors 7 and 8).

3. Not checked
==============

The run did not repeat the checks' bad inputs. Those of release 1.1
(``own-checks-bad``, ``eco-own-checks-bad``, ``handoff-sdc-check-bad``) are
from run r13, and ``grade-dropin-bad`` and ``handoff-sdc-check-bad-1100``
from run r16. ``grade-own-checks-bad`` was not run on the grade's top; the
same check scripts were seen to fail on their bad inputs on release 1.1's
top in run r13.
