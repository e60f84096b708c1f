.. ===========================================================================
.. r30_fix_signoff.rst : sign-off, own checks and hand-off of release 1.6
.. ===========================================================================

=====================================================
r30: sign-off, own checks and hand-off of release 1.6
=====================================================

The runs below followed run r29 in the same build folder, on a machine
whose build folder started empty, so every layout and sign-off view was
built again first (``make signoff-layouts THREADS=12``, which rebuilt
releases 1.0 to 1.5 to the digests of flow/released_layouts.sha256).
Whole sign-offs ran one at a time at ten threads:

.. code-block:: text

   make cpr_subcarrier_spare-signoff RELEASE=1   3 min 50 s   SIGNOFF PASS cpr_subcarrier_spare: 30 passed
   make slioch_cpr_fix-signoff RELEASE=1         8 min 26 s   SIGNOFF PASS slioch_cpr_fix: 31 passed
   make slioch_cpr_metal-signoff                11 min  0 s   SIGNOFF OPEN slioch_cpr_metal: 30 passed; open: goals

The figures that ``record`` compares were written to runs/signoff.csv by an
earlier whole sign-off of release 1.6's top with ``--record``, on the same
layout (final DEF sha256 d634a389…); the run with the release bars above
compared all 16 with them and found each equal.

1. Release 1.6's top
====================

Every check ran and passed; antenna (no rules in the kit), rebuilt (no view
listed) and faults (none listed) do not apply.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       18 of 18 items passed
   figures: ... setup_slack_ns=0.05043 hold_slack_ns=0.002548 timed_endpoints=27016 exceptions=17
            excepted_endpoints=5018 max_delays_ns=31 own_power_mw=11.732 power_mw=178.4
   SIGNOFF PASS slioch_cpr_fix: 31 passed; not applicable: antenna, rebuilt, faults

``[frozen]`` against release 1.5's final DEF found pins, pin order,
outline, ports, placement and clock tree unchanged, and no ``except`` name
without a change. Its counts against the goals of fix/frozen.toml:

.. code-block:: text

   cells_added    89 (at most 89)
   cells_removed  83 (at most 83)
   cells_moved     0 (at most 0)
   cells_resized   0 (at most 0)
   nets_rerouted 218 (at most 225)

The bench ran the two new tests on the RTL, and gatesim on the synthesized
and the final netlist from four start states each (seed1, seed2, seed3 and
ones). Every run printed the same lines:

.. code-block:: text

   start at reset: dropped at edge -3 -2 -1 0, passing run at edge 1 2 3 4 5, other outcome at edge none
   MBIST run from edge E: words driven in cycles E - 58 to E + 656 left invalid

The second line comes twice a run, once at deskew 0 and once at random
deskews. On release 1.5's RTL the same tests fail: ``start_at_reset``
reads ``STATUS`` 0xffff_0002 at edge 0, and ``bist_end`` finds the words of
E + 657 and E + 658 invalid.

The mutant check caught 27 of 30 and 20 of 20 control mutants. The
survivors are 17 (``u_core_reset_sync.test_mode`` stuck at 0 at the
inverter), 20 (bit 2 of ``6'd63`` in the deskew read pointer) and 26 (bit 0
of ``drain_count`` held at 0 in ``drain_count > ACTIVE_LAST``). ``make
check-mutant-proof`` proves the first two and ``make fix-mutant-proof`` the
third (checks/README.rst section 4.4); its bad proof fails, as it must.

2. Figures before and after
===========================

``make fix-report`` compares the two top runs above.

.. code-block:: text

   compare slioch_cpr: build/signoff/slioch_cpr_metal (OPEN) against build/signoff/slioch_cpr_fix (PASS)
     setup slack, ps                50.430       50.430     +0.000
     hold slack, ps                  2.547        2.548     +0.001
     power, mW                     178.404      178.404     +0.001
     power less macros, mW          11.732       11.732     +0.001
     clock skew, ps                 10.594       10.594     +0.000
     placed cells                20439.000    20445.000     +6.000
     cell area, um2               3244.152     3244.531     +0.379
     wire length, um            276696.596   276916.386   +219.790
     cells added                     3.000       89.000    +86.000
     cells removed                   3.000       83.000    +80.000
     nets rerouted                  26.000      218.000   +192.000
     IR drop VDD, %                  1.016        1.016     +0.000
     IR drop VSS, %                  0.885        0.885     +0.000

The 25 changed registers' worst slack at their D pins, over the modes, from
the sign-off's ``timing/MODE/CORNER/sta.tsv``:

.. code-block:: text

   mode    setup SS   hold SS   setup FF   hold FF
   func     +320.9    +125.6     +653.7     +54.2
   mbist    +548.6    +130.8     +766.8     +54.5
   shift  +19320.9    +125.6   +19653.7     +54.2

The worst setup and hold paths are release 1.5's, in the estimator
(``u_window.pointer[1]`` to ``window_q[119]`` at SS, and ``g_row[4].row[129]``
to ``u_adder_tree.sum_q[104]``'s scan input at FF).

3. Own checks, drop-in and hand-off
===================================

.. code-block:: text

   make fix-own-checks           5 of 5: scan shift (38 chains), four-state, BIST on the final netlists
                                 (a planted fault flagged on its macro), SLVT 6.2% (top 4.6%,
                                 partition 6.5%), loop 9 cycles; flat timing func SS setup +30.3 ps,
                                 FF hold +2.5 ps, shift and mbist likewise met; skew 37.6 ps SS,
                                 28.7 ps FF over 3,440 port registers
   make fix-own-checks-bad       every bad input fails, as it must, the flag flop on scan_en included
   make fix-angles               angles: PASS, 37360 words at 48 phase words, X1 5a5a at q 1, b 0
   make fix-angles-bad           angles: FAIL, 34351 errors, X1 3a71 at q 1, b 0 (release 1.5's sources)
   make fix-mutant-proof         proof mbist_active_last: PASS; the bad proof fails at step 0
   make fix-reference-check      fix/reference_arrivals.json agrees with release 1.5's report
   make fix-dropin               13 of 13 items; clk arrival 436.98 / 317.26 / 247.27 ps (SS / TT / FF)
                                 against 436.97 / 317.26 / 247.27 ps
   make fix-dropin-bad           a moved pin, a pin on another layer and clk's SS arrival moved by
                                 6 ps each fail, as they must
   make fix-list                 448 spare cells, the slip flag's 10 marked used; distances pass
                                 on the 30 islands that keep all their cells
   make handoff-fix              56 files in build/handoff_fix, MANIFEST with SIGNOFF PASS (release) at
                                 both levels; test view: IDCODE 0x2000_1001, 640 operations, 654
                                 active cycles at the partitions' pins, done at E + 658
   make handoff-sdc-check-fix    90 figures within 1 ps of the sign-off's, every endpoint as at sign-off
   make handoff-sdc-check-bad-fix  fails on a changed clock period and on release 1.0's shift file,
                                 as it must

The first run of ``make fix-own-checks-bad`` failed in its flag check: the
test view that the check writes read the March C- sequence from the
repository's controller, whose ``bist_active`` follows busy, and found 654
active cycles at the partitions' pins against 656. Release 1.6's checks now
name its own controller (``HANDOFF_TEST_MBIST_RTL``), and the view reads
``ACTIVE_LAST``'s lead of two cycles from it; the second run gave the
single disagreement that the check expects.

4. Release 1.5's ``tool:`` rows
===============================

Release 1.5's top was signed off again with signoff 1.6d, as its two
``tool:`` rows ask. Every check passed as in run r27 (mutants 27 of 30,
survivors 17, 20 and 30, each proved by ``make check-mutant-proof``), and
``goals`` gave the same counts:

.. code-block:: text

   OPEN  goals        8 of 10 items passed, 0 s
           fail cells_added: 3 (at most 0) [open: tool: ...]
           fail cells_removed: 3 (at most 0) [open: tool: ...]
   SIGNOFF OPEN slioch_cpr_metal (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

Both rows stay in signoff/pending. fix/reference_arrivals.json was written
from this run's report (``python3 lp/reference_arrivals.py --release 1.5``).
