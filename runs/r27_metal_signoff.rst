.. ===========================================================================
.. r27_metal_signoff.rst : whole sign-off and checks of release 1.5's top
.. ===========================================================================

=======================================================
r27: sign-off, own checks and drop-in of release 1.5
=======================================================

Release 1.5's top was signed off twice on the layout of run r26, in the
working tree that commit e507f96 recorded, with release 1.4's partition
sign-off (run r23's working tree, figures equal to r24's) and its views:
``make metal-signoff THREADS=10``, then ``signoff run
signoff/slioch_cpr_metal.toml -j 10 --record`` once the pending rows below
were written. Each took about 20 minutes. The own checks, the drop-in
check, the mask-layer, revision and spare-distance checks and the hand-off
followed on the same layout.

1. Verdicts
===========

The first run gave SIGNOFF FAIL on two checks, the second SIGNOFF OPEN on
one.

.. code-block:: text

   FAIL  goals        8 of 10 items passed, 0 s
           fail cells_added: 3 (at most 0)
           fail cells_removed: 3 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slioch_cpr_metal: run once with --record, and commit it
   SIGNOFF FAIL slioch_cpr_metal (not signed off): 29 passed; failed: goals, record

   OPEN  goals        8 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN slioch_cpr_metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every other check passed in both runs, among them frozen (13 of 13 with
base layers, placement, pins, pin order, outline, ports, clock tree and V7,
M8, V8, M9 and V9 unchanged), equiv and rtl, crossings in every mode,
structure, bench (17 of 17), gatesim (24 of 24), coverage, mutants (27 of
30, the same three survivors as release 1.4's, proved by ``make
check-mutant-proof``), routing, LVS, DRC on 121 of 605 windows, slack,
power and IR.

2. Cells added and removed
==========================

The frozen check counts 3 cells added and 3 removed, though its base-layer
and placement items find no change and ``make metal-masks`` finds none of
the 426,073 components changed in name, master or place. The netlists that
the check writes from the two DEFs (``frozen/start.v`` and
``frozen/final.v``) differ in three tie pairs beside the spare cells. Each
pair's cell that drives a revision net in one layout is written with no
connection in the other:

.. code-block:: text

   <  TIEHIx1_ASAP7_75t_R \u_regfile.u_revision_tie0_high  ();
   <  TIELOx1_ASAP7_75t_R \u_regfile.u_revision_tie0_low  (.L(eco__04814_));
   >  TIEHIx1_ASAP7_75t_R \u_regfile.u_revision_tie0_high  (.H(eco__04814_));
   >  TIELOx1_ASAP7_75t_R \u_regfile.u_revision_tie0_low  ();

Moving a bit's net to the other cell of its pair is the change that the
plan prescribes, so the goals of 0 cannot be met as the check counts. The
two goals stand in signoff/pending as ``tool:`` rows, and ``make
metal-masks`` stands in. With those rows the top can't pass the release
bars, so release 1.5's top is not signed off.

3. Figures before and after
===========================

``make metal-report`` compares the two top runs. Release 1.4's figures are
those of its sign-off in the working tree (equal to run r24's).

.. code-block:: text

   compare slioch_cpr: build/signoff/slioch_cpr_spare (PASS) against build/signoff/slioch_cpr_metal (OPEN)
     setup slack, ps                50.431       50.430     -0.001
     hold slack, ps                  2.553        2.547     -0.006
     power, mW                     178.402      178.404     +0.002
     power less macros, mW          11.730       11.732     +0.002
     clock skew, ps                 10.583       10.594     +0.011
     placed cells                20439.000    20439.000     +0.000
     cell area, um2               3244.152     3244.152     +0.000
     wire length, um            276454.474   276696.596   +242.122
     nets rerouted                 547.000       26.000   -521.000
     IR drop VDD, %                  1.016        1.016     +0.000
     IR drop VSS, %                  0.885        0.885     +0.000

The worst hold at FF stays on release 1.4's path and falls by 0.006 ps.
The new endpoints' slack, worst over the modes, is below (from the
sign-off's ``timing/MODE/CORNER/sta.tsv``).

.. code-block:: text

   endpoint                 setup SS   hold SS   setup FF   hold FF
   spare31_dff0/D (flag)     +459.4     +91.6     +743.4     +35.6
   hold_q[2]/D (read)        +242.3    +129.9     +641.1     +55.1

Both lie close to the estimate's (run r25): the flag's hold at FF is 1.6 ps
under it and the read's 8 ps under it, from the extracted wires.

``make metal-leaf-arrival`` times the clk arrival at every sink of
``clknet_leaf_107_clk`` in both releases with each one's sign-off
parasitics. The leaf's 20 other sinks arrive later by the flag's load, and
the flag itself arrives with them (246.87 ps at FF):

.. code-block:: text

   leaf arrival SS: 20 sinks kept, change +1.06 to +1.39 ps
   leaf arrival FF: 20 sinks kept, change +0.53 to +0.87 ps

4. Own checks and drop-in
=========================

.. code-block:: text

   make metal-dropin            13 of 13 items; clk arrival 436.97 / 317.26 / 247.27 ps
                                (SS / TT / FF) against 436.96 / 317.24 / 247.26 ps
   make metal-dropin-bad        a moved top pin, a partition pin on another layer and
                                clk's SS arrival moved by 6 ps each fail, as they must
   make metal-reference-check   metal/reference_arrivals.json agrees with release 1.4's report
   make metal-revision          each of the 12 bits changes exactly its own bit of
                                ID (0x4350_5203) or IDCODE (0x2000_1001)
   make metal-revision-bad      fails on a folded ID[0] alone, as it must
   make metal-distance          passes on the 30 islands that keep all their cells
   make metal-distance-bad      fails on the TAP's islands moved by 60 um, as it must
   make metal-list              448 spare cells, 10 marked used in island01 and island31
   make metal-masks             12 of 31 masks changed, all metal or via
   make metal-masks-bad         fails on a tie cell moved by one site, as it must

5. Own checks and hand-off
==========================

``make metal-own-checks`` passed 5 of 5 own checks and the hierarchy
checks: scan structure with ``spare31_dff0`` named off the chains and 447
unused spare flops listed, scan shift through all chains, four-state with
ID 0x4350_5203 and IDCODE 0x2000_1001, the memory BIST on the netlist with
a planted fault flagged, SLVT share 6.2% of the hierarchy, the estimate loop
at 9 cycles, flat timing (setup +30.3 ps at SS, hold +2.5 ps at FF) and
skew across the hierarchy of 37.6 ps at SS and 28.7 ps at FF. ``make
metal-own-checks-bad`` saw every bad input fail, ``metal-flag-bad``
included:

.. code-block:: text

   scan structure: flag flop spare31_dff0 is off the chains, but SE is not tied low
   scan structure: spare31_dff0 matches spare*_dff*, but CLK D are not tied low
   test view: slioch_cpr: flag flop spare31_dff0 is off the chains, but SE not tied low
   metal-flag-bad fails on the flag flop's scan enable on scan_en and the flag not named, as it must

``make handoff-metal`` wrote 57 files and the MANIFEST in
``build/handoff_metal``, with the test view giving IDCODE 0x2000_1001 and
``spare31_dff0`` as an unscanned flop, and no file differing from the one
that its level's sign-off read. The target then fails, as it must for a
level that is not signed off:

.. code-block:: text

   # sign-off    slioch_cpr: SIGNOFF OPEN, signoff 1.6d, build/signoff/slioch_cpr_metal/report.json ...
   manifest: sign-off did not pass at slioch_cpr

``make handoff-sdc-check-metal`` timed each hand-off SDC in a clean session
and found every slack within 1 ps of the sign-off's and every endpoint as
at sign-off.

6. The lane of make signoff
===========================

``make signoff-metal THREADS=8`` ran release 1.5's lane once in the
working tree at commit 528cca6 with the lane change that the next commit
records, from 01:25 to 02:17 UTC (52 minutes). Its third whole sign-off
gave SIGNOFF OPEN with 30 checks passed, the record check now comparing
the figures of section 3 within 2%. Every step passed, and every bad input
failed as it must, but ``handoff-metal``, whose manifest fails on the open
verdict:

.. code-block:: text

   manifest: 57 files, commit 528cca6, build/handoff_metal/MANIFEST
   manifest: sign-off did not pass at slioch_cpr
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off
   CHECK FAIL signoff-metal: handoff-metal failed

7. Not checked
==============

The release bars were not run, because the pending rows would fail them.
The release run of releases 1.0 to 1.5 from one clean clone has not been
made.
