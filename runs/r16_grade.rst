.. ===========================================================================
.. r16_grade.rst : first layouts and sign-off of the 1.1 GHz grade
.. ===========================================================================

=====================================================
r16: the 1.1 GHz grade, first layouts and sign-off
=====================================================

The 1.1 GHz grade was built in the working folder with the stage scripts of
release 1.1 and the grade's settings (``GRADE=1100``), after the estimate of
run r15, and judged by the sign-off command with the grade's configurations.
The same working folder first rebuilt release 1.1 on the changed constraint
files and settings, to show that the grade's settings leave it as it was.

1. Release 1.1 rebuilt
======================

The constraint files now take the period of ``clk`` from their mode file
(``core_period``), the stage settings take ``GRADE``, and the GDS merge writes
no time stamps. On these inputs ``make cpr_subcarrier-signoff``, ``make
eco-final`` and ``make eco-views`` rebuilt the partition, release 1.0's top
and the change order from synthesis. The three final DEFs are the released
files, and the partition's sign-off gave release 1.1's figures.

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.045453 hold_slack_ns=0.009235 timed_endpoints=16822 ...

=================== ========================
Layout              final.def SHA-256 begins
=================== ========================
partition           848d38925174b3ff
top, release 1.0    6f1d7c41ebfcb8ad
top, release 1.1    68948bfff784be7f
=================== ========================

2. GDS without time stamps
==========================

The GDS merge wrote the time of the merge into the library and structure
records, so a GDS merged again from the same layout had a new digest, and
the hand-off manifest rejected it until the level's sign-off ran again.
``flow/common/gds_merge.py`` now writes the GDS without time stamps (a fixed
date of zeros). The partition's DEF was merged twice with the new script and
twice with the old one (``git show HEAD:flow/common/gds_merge.py`` at commit
1b146b2), and the date fields (BGNLIB and BGNSTR records) were then zeroed
in every file:

.. code-block:: text

   new, merge 1         ec0c0b7704132017
   new, merge 2         ec0c0b7704132017
   old, merge 1         a1f023014b118568      dates zeroed: ec0c0b7704132017
   old, merge 2         7184e5eecf9ec344      dates zeroed: ec0c0b7704132017

Two merges now give the same file, and a GDS of the new script equals the
old script's byte for byte once the old file's 116 date records are zeroed,
so only the dates change. The GDS digests that the release runs r11 to r14
recorded in their manifests change with it, for the partition, release
1.0's top and release 1.1's top. Their new digests begin with
ec0c0b7704132017, 7f6c740108c3f6cd and 9253d8686394e5cc. The DEFs, netlists,
views and every sign-off figure are unchanged.
