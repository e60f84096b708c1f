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
ec0c0b7704132017, fedd8ab159e4119e and 9253d8686394e5cc, the same in the
working folder and in the clean run r17. In the working folder release 1.0's
top kept a GDS merged by the old script (7f6c740108c3f6cd), because make
found it newer than its inputs; with its date records zeroed it gives
fedd8ab159e4119e. The DEFs, netlists, views and every sign-off figure are
unchanged.

3. Partition of the grade
=========================

``make cpr_subcarrier_1100-final`` synthesized the partition at 0.909 ns
(12,936 cells, 11.0% SLVT) and laid it out in release 1.1's outline. The
first floorplan stopped, because the solved-outline check wanted 52% sized
utilization and the grade's smaller netlist gives 51.42% in the fixed
outline. A fixed outline now only has to stay under the target. The flow then
met timing at the first attempt, and the whole sign-off passed.

.. code-block:: text

   final         ss: WNS    22.7 TNS       0.0 hold    29.9  ff: WNS   147.7 hold     8.2   (router's extraction)
   SIGNOFF PASS cpr_subcarrier_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=24.148 period_ns=0.909 setup_slack_ns=0.029286 hold_slack_ns=0.007835 timed_endpoints=16822 ...

The estimate's deep paths closed: the rotations and the derotator products
that missed by up to 45.5 ps on release 1.1's cells meet at +29.3 ps, with
8.9% SLVT cells against 2.8%. The IR drop rose from 0.538% to 0.590% VDD and
from 0.378% to 0.500% VSS, under the grade's 0.7%, and the partition draws
24.15 mW on the power-virus workload against 21.99 mW, 12.25 mW of it in
the SRAMs. Its ``clk`` insertion delay is 173.5 ps at SS against 171.5 ps.

The mutant check passed with 27 of 30 (release 1.1's partition gave 28 of 30
in the same session). Mutant 25, bit 1 of ``error_wide_i`` inverted in the
angle unit's clip compare (``rtl/cpr_angle_unit.v`` line 123), is caught at
1.0 GHz by ``test=resets`` and survives at the grade's period, because the
locked testbench's traffic falls on other cycles at another clock ratio. The
testbench is locked, so it stays a survivor. Mutant 8, the clock gate's test
enable inverted at SE, survived in both runs of this session; run r05 does
not list it among the partition's survivors.

4. Top of the grade
===================

The first top layout placed the partitions with the channel that the grade's
center area gives (9.904 um, clipped at the limit), and its pin placer put
the west-edge pins elsewhere, so ``make grade-dropin`` failed on 488 of 1,204
top pins and three partition places. The grade now keeps release 1.1's
channel (9.883 um) and places the west-edge and center pins from
``flow/slioch_cpr/pins_1100.tcl``, which ``grade/pin_table.py`` writes from
release 1.1's routed top. The second layout passed the drop-in check.

.. code-block:: text

   WNS 57.9 ps, hold 24.5 ps at ss, extracted parasitics                          (router's extraction)
   clock ss: top mean 475.4 ps, partition insertion 184.0 ps, partitions from the mean: -20.3 ... -20.4
   dropin: PASS, all 10 items agree
   SIGNOFF PASS slioch_cpr_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=209.85 period_ns=0.909 setup_slack_ns=0.070245 hold_slack_ns=0.004441
            timed_endpoints=27005 exceptions=17 excepted_endpoints=2496 ...

The grade's bench passed all twelve runs at the grade's period in the
sign-off's bench check, the monitor test with the grade patch from six start
phases. The top's SLVT share is 1.5% of 24,083 cells and 7.7% over the
hierarchy. The top draws 209.85 mW in all, with the eight partitions as
193.2 mW, and its worst drop is 1.177% VDD and 1.130% VSS against the
grade's 1.7%. The top's own 18 estimate misses in the arg-min tree closed
with the rest; the top meets setup at +70.2 ps and hold at +4.4 ps.

5. Own checks
=============

``make grade-own-checks`` ran the own checks on the grade's top with the
grade's partition. Flat timing now runs in every mode.

.. code-block:: text

   CHECK PASS scan shift: 4 chains / 38 chains
   CHECK PASS four-state: control outputs known over 4244 cycles after reset, 2166 valid words out
   CHECK PASS memory BIST: sixteen macros, fail flags 0000000000000000 / 0000100000000000 (planted fault)
   slvt: cpr_subcarrier      1306 of   14593 cells,   8.9% (limit 32%): ok
   slvt: slioch_cpr           372 of   24083 cells,   1.5% (limit 32%): ok
   slvt: hierarchy          10820 of  140827 cells,   7.7% (limit 32%): ok
   CHECK PASS estimate loop: 9 cycles, limit 11
   PASS: flat timing func SS: setup WNS 29.3 ps (TNS 0.0), hold WNS 23.2 ps (TNS 0.0)
   PASS: flat timing func FF: setup WNS 318.5 ps (TNS 0.0), hold WNS 4.4 ps (TNS 0.0)
   PASS: flat timing shift SS: setup WNS 4596.4 ps (TNS 0.0), hold WNS 23.2 ps (TNS 0.0)
   PASS: flat timing shift FF: setup WNS 4755.0 ps (TNS 0.0), hold WNS 4.3 ps (TNS 0.0)
   PASS: flat timing mbist SS: setup WNS 29.3 ps (TNS 0.0), hold WNS 23.2 ps (TNS 0.0)
   PASS: flat timing mbist FF: setup WNS 318.5 ps (TNS 0.0), hold WNS 4.4 ps (TNS 0.0)
   PASS: hierarchy skew func SS: 31.4 ps over 3440 port registers (limit 100.0)
   PASS: hierarchy skew func FF: 20.0 ps over 3440 port registers (limit 100.0)

The first SLVT check read release 1.1's partition, because the check's
partition folder was fixed; it now takes the grade's. The eight flat timing
and skew sessions took 32 minutes one after another, each on one core, and
4 minutes 41 seconds when ``hierarchy-checks`` started them all at once, with
the same lines.

6. Testbench at the grade's period
==================================

The locked monitor test, from release 1.1's patched copy, was first run at
the grade's period in the bench that the sign-off builds, with the monitor
run's plusargs and ``+period_ns=0.909``. Its latency check fails:

.. code-block:: text

   ERROR at 21383700 ns, cycle 9704: 0 sampling cycles fit every read around the count increments,
     expected 1; counted from the request, PHASE reads fit cycles none and UNWRAP and SLIPS reads fit cycles 8
   BENCH FAIL: 1 errors in test regport,monitor

The check is the ``$countones(...) != 1`` test at line 2011 of the patched
``tb/slioch_cpr_tb.sv``, and the same run passes at ``+period_ns=1.0``. At
0.910 ns the request reaches the core 7 or 8 ``clk`` cycles after it is
raised, by start phase, and the locked rule fails at every one of the 91
distinct start phases, not at a quarter to a third of them as design review
row G1 estimated. ``grade/tb.patch`` changes only that check: each read is
checked at the latency that it measured (7 or 8, anything else fails), and
``+sweep_phases=6`` runs the sweep from six start phases (135 to 895 ps after
a ``clk`` edge, 24 to 36 reads at each latency). The design file holds
twelve runs, the sign-off's most, so the phases run inside the one monitor
run. All twelve runs pass at 0.909 ns and at 1.0 ns, in 7.3 s together at
0.909 ns. Two copies of the RTL with a read one cycle late (an extra flop on
the request, a stale hold register) fail the new check at both periods. The
release 1.1 testbench is unchanged and passes in its own sign-off.

7. IR drop
==========

The grade keeps release 1.1's grid, so no hot-spot fix was made for it. The
worst drop of each rail, at power-virus power of each grade, is given below.

=================== ============== ==============
Rail                1.0 GHz        1.1 GHz
=================== ============== ==============
partition, VDD      0.538%         0.590%
partition, VSS      0.378%         0.500%
top, VDD            1.106%         1.177%
top, VSS            1.000%         1.130%
=================== ============== ==============

Both levels stay within the grade's 0.7% and 1.7%. The sum on VDD is 1.77%,
or 2.21% at 1.25 times power-virus power, against the specification's 3%.

8. Hand-off
===========

``make handoff-1100`` wrote 53 files into ``build/handoff_1100`` with their
manifest, and ``make handoff-sdc-check-1100`` read every constraint file of
the grade in a clean timing session:

.. code-block:: text

   PASS: slioch_cpr     func  SS setup     70.245 ps, sign-off     70.245 ps, apart   0.000 ps
   PASS: slioch_cpr     func  SS setup    9011 endpoints, sign-off    9011, 0 missing, 0 extra
   PASS: cpr_subcarrier func  SS setup     29.286 ps, sign-off     29.286 ps, apart   0.000 ps
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off     (90 figures)

The top's SDC states ``create_clock -name clk -period 909.000000``. The check
fails, as it must, on a copy with the top's clock at 1.1 ns and on the
partition's shift file of release 1.0:

.. code-block:: text

   FAIL: cpr_subcarrier shift SS setup    2675 endpoints, sign-off    5651, 2976 missing, 0 extra

The test view still gives the BIST wait at 1 GHz, because the BIST timing
bench runs ``clk`` at 1 ns. That wait is longer than the grade needs.
