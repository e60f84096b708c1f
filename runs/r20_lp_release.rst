.. ===========================================================================
.. r20_lp_release.rst : release 1.3 from a clean clone with the release bars
.. ===========================================================================

=====================================================
r20: release 1.3 from a clean clone, release bars on
=====================================================

``make signoff-lp RELEASE=1 THREADS=12 HANDOFF_RUN=r20`` ran on a clean
clone of commit 93e0f39 in an environment of ``PATH``, an empty ``HOME``
and the three kit locations that the Makefile gives by default, from
06:22:36 to 07:08:04 UTC (45 min 28 s). It rebuilt release 1.0's partition
and top and release 1.1's change order to their released final DEF
digests (848d38925174b3ff, 6f1d7c41ebfcb8ad, 68948bfff784be7f), checked the
kept reference arrivals, proved the delay lines, built both levels of
release 1.3 from synthesis, signed them off, and ran the own checks and the
drop-in check.

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: power_mw=20.834 setup_slack_ns=0.030287 hold_slack_ns=0.009798 logic_power_mw=9.6734
   figures: power_mw=178.4 setup_slack_ns=0.05129 hold_slack_ns=0.002563 own_power_mw=11.727

Both reports carry ``release: true``. The lock check is not applicable in a
clone. Both final DEFs and GDS files are those of run r19 in the working
folder (DEF digests ad481941f8af494c and c798f539e2cb2218, GDS cc38618cf359235b
and 7cdd4e7e683cc56b). The own checks passed as in r19, and the drop-in check
failed on the three clock arrivals only (+15.69, +12.69 and +10.87 ps), which
the run passes over as an open item.

The run then stopped at ``lp-dropin-bad``: its arrival copy named release
1.1's top sign-off report, which a run of release 1.3 alone does not write.
Commit a159821 leads it to the kept figures in ``lp/reference_arrivals.json``
and changes nothing else. The clone was moved to that commit and the
remaining steps ran in it (``lp-dropin-bad``, ``handoff-lp``,
``handoff-sdc-check-lp``, ``lp-breakdown``), with no layout or sign-off
redone.

The remaining steps ran from 07:11:21 to 07:32:33 UTC (21 min 12 s) and
passed. ``lp-dropin-bad`` failed, as it must, on a top pin moved by one
track, on a partition pin moved to another layer and on release 1.1's
arrival at SS moved by 6 ps. ``handoff-lp`` wrote ``build/handoff_lp`` with
a MANIFEST of 54 files at commit a159821, each signed-off file matching the
digest that the sign-off read, and ``handoff-sdc-check-lp`` found every
slack within 1 ps of the sign-off's and every endpoint as at sign-off.
``lp-breakdown`` gave 20.834 mW and 11.727 mW, as in r19.

.. code-block:: text

   manifest: 54 files, commit a159821, build/handoff_lp/MANIFEST
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off

Releases 1.1 and 1.2 were not signed off in this run. The single release
run of all three releases, or two clean runs of one commit, is still to be
made.
