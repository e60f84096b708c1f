.. ===========================================================================
.. release_notes.rst : releases and open items of Slioch-CPR
.. ===========================================================================

========================
Slioch-CPR release notes
========================

Slioch-CPR is one hard block with seven releases for the same chip. Release
1.0 is the first signed-off layout of both levels. Release 1.1 adds two
unwrap counters to the top by a change order on release 1.0's routed top.
Release 1.2 is a 1.1 GHz speed grade of release 1.1, release 1.3 is release
1.1's function at 1.0 GHz with less power, release 1.4 is release 1.3 with
spare cells and a revision that metal alone can change, release 1.5 adds
a sticky slip flag to release 1.4's top in metal alone, and release 1.6
mends three faults of the top's RTL by a change order on release 1.5's
routed top.

1. Release 1.6
==============

Release 1.6 is release 1.5 with three faults of the top's RTL mended, by a
change order on release 1.5's routed top. The partition is release 1.4's,
and ``ID`` (0x4350_5203) and the IDCODE (0x2000_1001) read as in release
1.5. The three faults, present in every earlier release (section 1.1), and
their mends:

* The top did not pass ``N_ANGLES`` and ``DIST_W`` to the eight
  partitions, so a top built at ``N_ANGLES`` below 20 kept the 20-angle
  table and read its phase word with the wrong width. The top now passes
  both. At 20, the only value built, the netlist is unchanged, and the
  build stops unless every partition instance carries the hardened
  defaults.
* The BIST controller left reset in cycle 1 and the partitions in cycle 4,
  so a start first sampled at edge 0 of the reset release ran while the
  partitions' BIST port registers were still held clear, and fault-free
  SRAMs read as failing. The controller now takes its reset from the first
  of the partitions' two reset pipeline registers and leaves reset in
  cycle 2. A start sampled up to edge 0 is dropped, and from edge 1 on it
  runs and passes.
* ``bist_active`` reached the partitions two cycles after busy, so the words
  driven in cycles E + 657 and E + 658 were dropped after the run had
  ended. ``bist_active`` now falls two cycles before busy, during the drain
  and after the last compare; the figures of busy, the operations and done
  are unchanged, and the words from E + 657 on leave valid.

The change order (run r29) copies the new next-state logic of 17 of the BIST
controller's registers and of the eight ``bist_active`` broadcast registers:
89 cells added, 83 cells of the old cones removed, no cell of release 1.5
moved or resized, 134 nets routed with no violation, and no register added,
so the clock tree and the scan chains are release 1.5's.

.. image:: images/slioch_cpr_fix_center.png
   :alt: Center region of release 1.6's top with the change order's cells in magenta

The picture shows the center region of release 1.6's top with the 89 cells
of the change order in magenta (``make fix-picture``, run r29's layout),
beside the BIST controller and the test access port.

The figures of release 1.6 are compared with release 1.5's below (run r30,
against release 1.5's run r27 figures). Runs r31 and r32 rebuilt both
from clean clones of commits ac5e134 and 6f6cfe1 to the same figures, and
signed off release 1.6's top there with the release bars, run r32 with the
bench of section 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.5
     - Release 1.6
   * - Sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF OPEN (section 9.7)
     - SIGNOFF PASS with the release bars, 31 checks passed
   * - ``[frozen]``: cells added, removed, moved, resized
     - 89, 83, 0, 0 (the patch's estimate)
     - \
     - 89, 83, 0, 0
   * - Nets rerouted
     - at most 225 (the patch's estimate)
     - \
     - 218
   * - Setup at SS, top and flat
     - 0
     - +50.4 ps, +30.3 ps
     - +50.4 ps, +30.3 ps
   * - Hold at FF, top and flat
     - 0
     - +2.5 ps, +2.5 ps
     - +2.5 ps, +2.5 ps
   * - Power: partition, top's own, hierarchy
     - 20.90, 13.47, 180.7 mW
     - 20.835, 11.732, 178.40 mW
     - 20.835, 11.732, 178.40 mW
   * - IR drop VDD / VSS, top
     - 1.8%
     - 1.016 / 0.885%
     - 1.016 / 0.885%
   * - Mean ``clk`` arrival SS / TT / FF
     - within 5 ps of release 1.5's
     - 436.97 / 317.26 / 247.27 ps
     - 436.98 / 317.26 / 247.27 ps
   * - Skew across the hierarchy, SS / FF
     - 100 ps
     - 37.6 / 28.7 ps
     - 37.6 / 28.7 ps
   * - SLVT share of the hierarchy
     - 32%
     - 6.2% with the spares counted
     - 6.2% with the spares counted
   * - Top's mutants caught
     - 85% of all, 70% of control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20; the survivor in the new compare is proved equivalent (section 9.2)

Each fault has a test of the project's own that fails on release 1.5 and
passes on release 1.6:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Release 1.5
     - Release 1.6
   * - Partitions at 20 angles
     - ``make fix-angles``: the whole RTL at ``N_ANGLES`` = 12, symbols rotated by -phi(b) for every phase word, X1 against the coefficient formula
     - fails (``make fix-angles-bad``): X1 0x3a71 at q 1, b 0
     - passes: 37,360 words at 48 phase words, X1 0x5a5a at q 1, b 0
   * - BIST start at reset release
     - bench test ``start_at_reset``: starts at edges -3 to 5 of the reset release with symbols flowing and SRAMs holding data from before the reset
     - fails: ``STATUS`` 0xffff_0002 at edge 0
     - passes: dropped up to edge 0, passing from edge 1
   * - Words lost after the run
     - bench test ``bist_end``: every word driven from E - 58 to E + 656 dropped, the words from E + 657 on valid and derotated
     - fails: the words of E + 657 and E + 658 invalid
     - passes

The two bench tests run in the sign-off's bench on the RTL and in its
gate-level simulation on the synthesized and the final netlist (run r30).
The twelve-angle check runs on the RTL alone, because the only netlist
built is at 20 angles (section 9.8).

1.1 Faults by release
---------------------

Every earlier release stays as released and carries the three faults:

.. list-table::
   :header-rows: 1

   * - Release
     - Partitions at 20 angles
     - BIST start at edge 0
     - Words of E + 657 and E + 658 dropped
   * - 1.0 to 1.5
     - yes, seen only in a top built at ``N_ANGLES`` below 20; every released top is built at 20
     - yes
     - yes
   * - 1.6
     - mended
     - mended
     - mended

1.2 Make targets
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make fix-src``, ``make fix-synth``
     - the patched copy of release 1.5's sources with the mends and tests, and the top synthesized from it, its partition instances checked against the hardened defaults
   * - ``make fix-patch``, ``make fix-top-layout``, ``make fix-top``
     - the change order's patch, the change order with release 1.4's final stage and GDS, and the top's views
   * - ``make fix-config``, ``make fix-config-check``
     - signoff/slioch_cpr_fix.toml written from release 1.5's configuration and fix/frozen.toml, and the check that it is up to date
   * - ``make slioch_cpr_fix-signoff``, ``make fix-bench``, ``make fix-report``
     - the whole sign-off of the top, its bench alone, and its figures against release 1.5's
   * - ``make fix-tdo-reset-bad``
     - the bench on release 1.6's sources with a TAP whose reset leaves ``tdo`` as it was (section 1.3), which must fail
   * - ``make fix-own-checks``
     - flat timing, skew, scan shift, four-state, BIST, SLVT and loop checks, with a ``-bad`` target
   * - ``make fix-angles``, ``make fix-mutant-proof``
     - the twelve-angle check and the proof of the BIST controller's surviving mutant, each with a ``-bad`` target
   * - ``make fix-reference-check``, ``make fix-dropin``
     - release 1.5's reference arrivals against its sign-off report, and the drop-in check against release 1.5, with a ``-bad`` target
   * - ``make fix-picture``, ``make fix-list``
     - the pictures of the change order's cells, and the top's spare list with the slip flag's ten cells marked used
   * - ``make handoff-fix``, ``make handoff-sdc-check-fix``
     - the hand-off in build/handoff_fix and its constraint check
   * - ``make signoff-fix``
     - the layout, sign-off, own checks, twelve-angle check, proof, the bench on the faulty TAP, drop-in check, spare list and hand-off in order, after release 1.5's, in the fourth lane of ``make signoff``, whose end runs the reference check and the report

1.3 Test of ``tdo`` under the test reset
----------------------------------------

``trst_n`` clears ``tdo`` asynchronously (doc/interface.rst section 5).
Release 1.6's bench checks it in two ways:

* In every run, ``tdo`` must be 0 at each rising edge of ``tck`` while
  ``trst_n`` is low. The check starts when ``trst_n`` falls, or, with
  ``trst_n`` low from time 0, at the first falling edge of ``tck``, by
  which a netlist that starts from random values has reset.
* The test ``tdo_reset``, in the run
  ``+test=tap,identifiers,start_at_reset,tdo_reset +seed=8``, brings
  ``tdo`` to 1 twice: in Shift-DR of IDCODE, whose bit 0 is 1, with
  ``tck`` stopped low, and in Shift-IR, whose captured bit 0 is 1, with
  ``tck`` running. Each time
  ``trst_n`` falls 3 ns after a falling edge of ``tck``, and ``tdo`` must
  be 0 0.5 ns later and 60.5 ns later; ``trst_n`` rises with ``tms``
  high, and IDCODE then reads whole.

The bench's check that ``tdo`` is 0 outside Shift-DR and Shift-IR starts
at the first falling edge of ``tck`` after ``trst_n`` rises, so it does
not look at ``tdo`` during the reset.

``make fix-tdo-reset-bad`` runs the bench through the sign-off command on
release 1.6's sources with fix/tdo_reset_fault.patch, which turns the
assignment that clears ``tdo`` in the reset branch of cpr_tap.v into an
empty statement. It passes only if the bench fails with both of the
test's messages at 0.5 ns. On that copy the tap run fails and the other
eleven runs pass.

Every release's ``tdo`` register is the same and clears with ``trst_n``,
but only release 1.6's bench has this test (section 9.8).

2. Release 1.5
==============

Release 1.5 is release 1.4's top with a sticky slip flag, ``STATUS[2]``
``SLIP_SEEN``, revision 0x03 in ``ID`` (0x4350_5203) and version 2 in the
IDCODE (0x2000_1001). It is the first change of function made in metal
alone: every cell of release 1.4's top, fill and tie cells included, keeps
its master, name and place, and the partition is release 1.4's. The flag is
set at the ``clk`` edge at which ``SLIPS`` counts, cleared by ``rst_n`` and
by a ``STATUS`` write with bit 2 at 1, and the set wins where both meet
(doc/interface.rst section 3.5).

The change order on release 1.4's routed top (run r26) builds the flag from
ten spare cells of two islands of the register file and monitor, the flop
clocked from the monitor's event-register leaf, and moves the three
revision nets to the other cells of their tie pairs. The nets that it reads
are found by their logic function in release 1.4's netlist. Only the eight
nets that lose a pin are routed again; the seven that gain one keep their
wires. Twelve of 31 masks change (M2 to M7 and V1 to V6), and M1, V7, M8,
V8, M9, V9 and every base layer are kept.

.. image:: images/slioch_cpr_metal_center.png
   :alt: Center region of release 1.5's top with the ten spare cells in use in magenta

The picture shows the center region of release 1.5's top, with the ten
spare cells in use in magenta (``make metal-picture``, run r26's layout).
The upper group is island01's decode and read term, beside the register
file, and the lower group island31's flag, beside the monitor.

The figures of release 1.5 are compared with release 1.4's below (run r27,
against release 1.4's run r24 figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.4
     - Release 1.5
   * - Sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN: every check passes but two goals, listed as ``tool:`` rows (section 9.7)
   * - ``[frozen]``: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - \
     - 3, 3, 0, 0 as the check counts them, the three tie pairs whose nets move; 0 components changed (``make metal-masks``)
   * - Nets rerouted
     - at most 40 (estimate about 34)
     - \
     - 26
   * - Setup at SS, top and flat
     - 0
     - +50.4 ps, +30.3 ps
     - +50.4 ps, +30.3 ps
   * - Hold at FF, top and flat
     - 0
     - +2.6 ps, +2.6 ps
     - +2.5 ps, +2.5 ps (the same path, 0.006 ps less)
   * - New endpoints, setup at SS and hold at FF
     - 0
     - \
     - flag +459.4 / +35.6 ps, ``hold_q[2]`` +242.3 / +55.1 ps
   * - Power: partition, top's own, hierarchy
     - 20.90, 13.47, 180.7 mW
     - 20.835, 11.730, 178.40 mW
     - 20.835, 11.732, 178.40 mW
   * - IR drop VDD / VSS, top
     - 1.8%
     - 1.016 / 0.885%
     - 1.016 / 0.885%
   * - Mean ``clk`` arrival SS / TT / FF
     - within 5 ps of release 1.4's
     - 436.96 / 317.24 / 247.26 ps
     - 436.97 / 317.26 / 247.27 ps
   * - Skew across the hierarchy, SS / FF
     - 100 ps
     - 37.6 / 28.7 ps
     - 37.6 / 28.7 ps
   * - SLVT share of the hierarchy
     - 32%
     - 6.2% with the spares counted
     - 6.2% with the spares counted
   * - Spare cells in use
     - \
     - none
     - 10 of 448 at the top, in island31 (4) and island01 (6)
   * - Revision fields
     - 0x4350_5203, 0x2000_1001
     - 0x4350_5202, 0x1000_1001
     - each of 12 bits moved in metal changes exactly its bit

The frozen check counts a tie cell whose output gains or loses a net as
added or removed, because the netlists that it writes give the other cell
of each pair no connection. The plan moves each changed bit's net to the
other cell of its pair, so the goals of no cell added or removed can't be
met as the check counts, and the top can't pass the release bars. The
mask-layer comparison stands in: none of release 1.4's 426,073 components
changed in name, master or place (run r27, section 2).

Release 1.5 adds these make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make metal-src``, ``make metal-synth``
     - the patched copy of release 1.4's sources with the flag, revision and tests, and the top synthesized from it
   * - ``make metal-query``, ``make metal-estimate``
     - the flag's input nets found by function, and the change order's estimate
   * - ``make metal-top``, ``make metal-picture``
     - the change order with its final stage, GDS and views, and the pictures of the used spare cells
   * - ``make metal-signoff``, ``make metal-report``
     - the whole sign-off of the top, and its figures against release 1.4's
   * - ``make metal-own-checks``
     - flat timing, skew, scan shift (the flag named off the chains), four-state with the new IDCODE, BIST, SLVT and loop checks, with a ``-bad`` target that adds the flag's scan enable on ``scan_en``
   * - ``make metal-revision``, ``make metal-distance``, ``make metal-list``, ``make metal-masks``
     - the revision check, the spare distances of the islands left whole, the spare list with the used cells marked, and the mask layers that changed, each but the list with a ``-bad`` target
   * - ``make metal-dropin``
     - the drop-in check against release 1.4, with a ``-bad`` target
   * - ``make handoff-metal``, ``make handoff-sdc-check-metal``
     - the hand-off in build/handoff_metal and its constraint check
   * - ``make signoff-metal``
     - all of the above in order, in the fourth lane of ``make signoff`` after release 1.4's and before release 1.6's; every step runs, and the lane fails at the end naming the steps that failed, since the top's open sign-off fails the release bars and the hand-off's manifest

In the release runs from one clean clone (runs r31 and r32) the top's
pending rows fail its release bars (section 9.7).

3. Release 1.4
==============

Release 1.4 is release 1.3 with islands of spare cells in both levels and
with the revision fields built from kept tie cells, so that a later change
of function needs new metal masks only. It does what release 1.3 does, meets
every target and goal that release 1.3 meets, and drops in for it in
outline, pins, layers, places, bumps and clock arrival.

Both levels are change orders on release 1.3's routed databases, so release
1.3's cells, clock tree, timing and power stay as signed off. Each island
holds fourteen RVT cells with their inputs tied: two scan flops, two
inverters, two NAND2, two NOR2, an AOI22, an OAI21, an XOR2, a buffer and a
tie pair. The partition has 24 islands and the top 32, placed by unit where
a change is likeliest (run r22). ``ID[7:0]`` and the IDCODE version field
come from twelve tie pairs that synthesis keeps as black boxes, and the
top's change order copies their cones into the routed top. The testbench is
locked and passes unchanged.

.. image:: images/slioch_cpr_spare_layout.png
   :alt: Routed top of release 1.4 with the spare islands and revision ties in magenta

The picture shows the spare islands and the revision ties in magenta on the
routed top of run r23, with the unit colors of section 7.

The figures of release 1.4 are compared with release 1.3's below (run r23).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.3
     - Release 1.4
   * - Sign-off
     - SIGNOFF PASS
     - both levels
     - both levels, ``[frozen]`` included
   * - Setup at SS, partition and top
     - 0
     - +30.3 ps, +51.3 ps
     - +30.3 ps, +50.4 ps
   * - Hold, partition and top (flat at FF)
     - 0
     - +9.8 ps, +2.6 ps
     - +9.8 ps, +2.6 ps
   * - Power: partition, top's own, hierarchy
     - 20.90, 13.47, 180.7 mW
     - 20.834, 11.727, 178.40 mW
     - 20.835, 11.730, 178.40 mW
   * - IR drop VDD / VSS, partition and top
     - 0.6%, 1.8%
     - 0.537 / 0.419%, 1.016 / 0.884%
     - 0.537 / 0.419%, 1.016 / 0.885%
   * - Mean ``clk`` arrival SS / TT / FF
     - within 5 ps of release 1.3's
     - 436.8 / 317.1 / 247.2 ps
     - 437.0 / 317.2 / 247.3 ps
   * - Skew across the hierarchy, SS / FF
     - 100 ps
     - 37.5 / 28.6 ps
     - 37.6 / 28.7 ps
   * - SLVT share of the hierarchy
     - 32%
     - 6.4%
     - 6.2% with the spares counted, 6.4% without
   * - Spares: islands, cells
     - about 24 and 32, about 2% of each level's cells
     - none
     - 24 and 336 a partition, 32 and 448 at the top (2.3% each)
   * - Farthest register from an island
     - 20 um (control units), 40 um (others)
     - \
     - 10.2 um, 18.1 um
   * - Revision fields
     - 0x4350_5202, 0x1000_1001, from kept tie pairs
     - constants
     - each of 12 bits moved in metal changes exactly its bit

``make spare-revision`` moves each bit's net to the other cell of its pair
in a copy of the final top netlist and sees an ``ID`` read and an IDCODE
scan return exactly that bit changed, and its bad input, with ``ID[0]``
folded into the read multiplexer, fails. ``make spare-distance`` measures
every register's distance to the nearest island by unit and gives each
island's nearest ungated leaf of ``clk``, ``rp_clk`` and ``tck``. The
islands in the top's channels are 7 to 194 um from an ungated clock leaf,
so a spare flop there needs a new clock branch. The hand-off adds the spare
lists of both levels (instance, cell, place, island and the nearest leaf of
each clock with its distance) and the drop-in report against release 1.3.

Release 1.4 adds these make targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make spare-src``, ``make spare-synth``
     - the patched copy of release 1.3's sources, and the top synthesized from it with the tie pairs as black boxes
   * - ``make spare-partition``, ``make spare-top``
     - both change orders with their final stages, GDS and views
   * - ``make spare-signoff``
     - the whole sign-off of both levels, partition first
   * - ``make spare-report``, ``make spare-size``
     - the sign-off figures against release 1.3's, and the cells with the spares apart
   * - ``make spare-own-checks``
     - flat timing, skew, scan shift (spare flops off the chains), four-state, BIST, SLVT and loop checks on the release's top
   * - ``make spare-distance``, ``make spare-list``, ``make spare-revision``
     - the spare-distance check, the spare lists and the revision check, each with a ``-bad`` target
   * - ``make spare-dropin``
     - the drop-in check against release 1.3, with a ``-bad`` target
   * - ``make handoff-spare``, ``make handoff-sdc-check-spare``
     - the hand-off in build/handoff_spare and its constraint check
   * - ``make signoff-spare``
     - all of the above but ``spare-report`` in order, as one lane of ``make signoff``

``make signoff`` builds every release's layouts in order and then runs the
four releases' sign-offs, own checks and hand-offs side by side, a lane
each, with one whole sign-off and one flat check or hand-off at a time.
``spare-report`` reads release 1.3's sign-off, which another lane makes, so
it runs after the lanes. From a clean clone of commit 8c4d7c3, with the
release bars, the whole run took 3 hours 26 minutes for the nine levels of
releases 1.0 to 1.4: 9 minutes of layouts, then the lanes, whose nine
whole sign-offs in turn took 2 hours 37 minutes, and every level gave
SIGNOFF PASS (run r24). Its first attempt, at commit f254f41, stopped in
the layouts, where release 1.4's revision patch read release 1.3's sign-off
views before any lane had written them; it now reads the timing model of
release 1.3's partition layout, with the same patch and layout.

4. Release 1.3
==============

Release 1.3 is release 1.1's function with less power, for the same chip. On
the power-virus workload it draws 178.40 mW against release 1.1's 190.17 mW,
with partitions of 20.834 mW and the top's own cells at 11.727 mW.

Release 1.1's sign-off power was first taken apart by kind, unit and
hold-buffer endpoint (``make lp-breakdown-1.1``, run r18). The fixes are
settings of ``GRADE=lp`` and one RTL patch, ``lp/rtl.patch``, on a copy of
release 1.1's patched sources. They are listed below.

* RVT scan flops, and RVT cells where synthesis and the power recovery after
  the tree find slack
* the top's 20 ps hold margin only on paths into partition pins
* the partition's phase delay and the top's estimate window as rings behind
  clock gates in place of shift registers
* a partition clock tree of 72 buffers in place of 185

``make lp-proof`` proves each ring equal to release 1.1's unit from reset, by
bounded model checking over more cycles than its depth and by k-induction for
any number of cycles (at narrowed widths). ``make lp-proof-bad`` sees four
wrong copies fail. The testbench is locked and passes unchanged.

The figures of release 1.3 are compared with release 1.1's below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Release 1.1
     - Release 1.3
     - Goal
   * - partition power
     - 22.00 mW
     - 20.834 mW
     - at most 20.90 mW
   * - top's own cells
     - 14.97 mW
     - 11.727 mW
     - at most 13.47 mW
   * - hierarchy
     - 190.17 mW
     - 178.40 mW
     - at most 180.7 mW
   * - hold buffers, partition / top
     - 947 / 5,033
     - 602 / 1,115
     - \
   * - top's clock arrival, SS / TT / FF
     - 421.1 / 304.4 / 236.3 ps
     - 436.8 / 317.1 / 247.2 ps
     - within 5 ps, missed

The power, IR and clock figures rest on the SRAM's typical-only view and are
estimates. In shift and BIST the block draws 12.349 mW and 126.847 mW against
release 1.1's 12.865 mW and 135.537 mW (``make lp-mode-power``, specification
section 13.5).

The release's clock tree is later than release 1.1's, because the window's
gated branches make the builder balance the whole tree later. Four trees were
tried (run r19), and none met all three corners. The hand-off
(``build/handoff_lp/dropin.rst``) and doc/integration.rst section 11 say that
the release is not a drop-in for the clock tree and give its figures.

.. image:: images/slioch_cpr_lp_layout.png
   :alt: Routed top of release 1.3: placed cells by unit, with the sixteen SRAMs in blue

The picture is drawn by flow/common/layout_picture.py from release 1.3's
routed DEFs of run r19 (``make slioch_cpr_lp-picture``), in the colors of
section 7. The phase delay (purple) is smaller than in release 1.1's
partitions.

Release 1.3 was signed off in the working folder in run r19 (commit 7afc5c3)
and from clean clones with the release bars in run r20 (commit 93e0f39) and
run r21 (commit 4bd8820). Run r21 was one ``make signoff RELEASE=1
THREADS=12`` from a clean clone of commit 4bd8820 in an empty environment. It
rebuilt all three releases to the same layouts and figures and gave SIGNOFF
PASS with the release bars on all seven levels in 4 hours 1 minute. It
stopped in release 1.3's hand-off, after every sign-off and own check had
passed, and the hand-off and the last checks then ran in the same clone at
commit fe2f29c, which fixes only that step (section 9.4). Releases 1.1 and
1.2 rebuild to their released final DEF digests with the release's changes
to the scripts, which ``make release-digests`` checks at the end of ``make
signoff`` (run r21).

For release 1.3 CI checks the generated configurations, proves the two delay
lines and sees their wrong copies fail, and takes the release's partition
through global placement with its equivalence check and ``--early`` at both
levels. In CI's run on a clean clone of commit fe2f29c (run r21), lane 1
took 749 s, lane 2 840 s and lane 3 837 s, with the proofs of the delay lines
by induction and of the angle array's two mutants. For its first eight
minutes it ran beside the last steps of the release run.

The folder lp/ holds the release's make targets, the RTL patch and its
proofs, the configuration writer, the power breakdown, the threshold
estimate and the drop-in note. runs/r18_power_breakdown.rst records the
breakdown and plan, and runs/r19_lp_layouts.rst the trials and sign-offs.
The release's own make targets are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make signoff-lp``
     - the delay-line proofs, both levels from synthesis, their whole
       sign-off, the own checks, the drop-in check with the clock arrivals
       and its bad inputs, the hand-off with its constraint check, and the
       power breakdown
   * - ``make lp-signoff``, ``make lp-own-checks``
     - the partition's sign-off, its views from that run and the top's
       sign-off; the own checks on the top
   * - ``make lp-proof``, ``make lp-proof-bad``
     - the delay-line rings against release 1.1's units, bounded and by
       k-induction (``-bad``: four wrong copies fail)
   * - ``make lp-dropin``, ``make lp-dropin-bad``
     - release 1.3 against release 1.1 in outline, pins, places, bumps and
       mean clock arrival (``-bad``: a moved pin, a pin on another layer and
       an arrival 6 ps later fail)
   * - ``make lp-breakdown-1.1``, ``make lp-breakdown``,
       ``make lp-vt-estimate-1.1``
     - power by kind, unit and hold-buffer endpoint of release 1.1's or
       release 1.3's sign-off runs, and release 1.1's power with cells
       swapped to RVT
   * - ``make lp-mode-power``, ``make lp-mode-power-1.1``
     - power of the shift and BIST modes of release 1.3's or release 1.1's
       final netlists
   * - ``make lp-reset-reach``, ``make lp-reset-reach-bad``
     - the endpoints that the bound on ``rst_n`` reaches in shift, by unit,
       in releases 1.1 and 1.3, against the sign-off's count (``-bad``: a
       wrong count fails)
   * - ``make lp-config``, ``make lp-config-check``
     - writes the release's sign-off configurations, or checks that they are
       up to date
   * - ``make handoff-lp``, ``make handoff-sdc-check-lp``
     - the hand-off in build/handoff_lp with the drop-in note, and its
       constraint check

5. Release 1.2
==============

Release 1.2 adds a 1.1 GHz speed grade of release 1.1. It has the same
function, implemented again from synthesis with ``clk`` at 0.909 ns, and is a
drop-in for the same chip in outline, pins, layers and bumps.

The grade is a set of settings, not a copy of the flow. Every mode file of
the constraints sets the period of ``clk`` and sources the level's shared
constraints. ``GRADE=1100`` gives the same stage scripts the grade's mode
files (``constraints/LEVEL_1100.MODE.sdc``), build folders
(``build/LEVEL_1100``) and sign-off configurations
(``signoff/cpr_subcarrier_1100.toml``, ``signoff/slioch_cpr_1100.toml``).
``grade/grade_config.py`` writes the configurations from release 1.1's, and
they include the grade's locked limits. ``make cpr_subcarrier_1100-final`` is
``make cpr_subcarrier-final`` of the grade, and so on for every target of a
level. The partition keeps its frozen sources, and the top is synthesized
from release 1.1's patched copy. For the drop-in the grade keeps release
1.1's outline, channel and west-edge pins (``fixed_die``, ``fixed_channel``
and flow/slioch_cpr/pins_1100.tcl in the settings).

Before any layout of the grade, release 1.1's routed partition and top were
timed at 0.909 ns on their sign-off parasitics (run r15). 82 endpoints of the
partition and 18 of the top's own missed, by at most 45.5 ps, all on
register-to-register paths 16 to 28 cells deep in the rotations, the
derotator and the arg-min tree. Synthesis at 0.909 ns and the flow's repair,
with SLVT cells where it picks them, closed them with no RTL change.

The testbench, its monitor patch and the phase-noise case are locked. The one
grade patch (grade/tb.patch) changes only the monitor test's latency check,
which assumed a 10:1 clock ratio and fails at the grade's period. Each read
is now checked at the latency that it measured, 7 or 8 ``clk`` cycles across
the asynchronous crossing, and the sweep runs from six start phases.

The grade's clock insertion delay is not release 1.1's. ``clk`` reaches the
registers 466.6 ps after the pin at SS against 421.1 ps, and the chip's tree
is balanced to the grade's own figures (doc/integration.rst section 10). The
deskew line holds 40 cycles, 36.4 ns at 1.1 GHz. ``make handoff-1100`` writes
the grade's views into build/handoff_1100 with its own manifest.

.. image:: images/slioch_cpr_1100_layout.png
   :alt: Routed top of the 1.1 GHz grade: placed cells by unit, with the sixteen SRAMs in blue

The picture is drawn by flow/common/layout_picture.py from the grade's routed
DEFs of run r17 (the ``layout.png`` of ``make slioch_cpr_1100-picture``). The
partitions, SRAMs and center stand where release 1.1 has them.

One ``make signoff RELEASE=1 THREADS=12`` from a clean clone of commit
9e64feb, in an empty environment, rebuilt release 1.1 to its released
layouts and the grade from synthesis (run r17). The ``signoff`` command gave
SIGNOFF PASS with the release bars on all five levels: release 1.1's
partition, release 1.0's top and the top after release 1.1's change order,
and the grade's partition and top. The own checks passed on the three tops.
The drop-in check found the grade's outline, pins, partition and SRAM places
and bumps equal to release 1.1's, and both hand-offs were written and
checked.

For the grade CI checks the generated configurations, runs the grade top's
bench at the grade's period, and takes the grade's partition through global
placement and ``--early`` at both of the grade's levels.

The folder grade/ holds the grade's make targets, the bench patch, the
configuration writer, the estimate, the pin table and the drop-in scripts.
runs/r15_grade_estimate.rst records the estimate and plan, r16_grade.rst the
grade's first layouts and sign-offs, and r17_release.rst the release run of
both grades from a clean clone. The grade's own make targets are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make signoff-1100``
     - both levels of the grade from synthesis, their whole sign-off, the own
       checks on the grade's top, the drop-in check and the grade's hand-off
       with its constraint check
   * - ``make grade-signoff``, ``make grade-own-checks``
     - the grade's partition sign-off, its views from that run and the top's
       sign-off; the own checks on the grade's top, flat timing in every mode
   * - ``make grade-dropin``, ``make grade-dropin-bad``
     - the grade's outline, pins, partition and SRAM places and bumps against
       release 1.1's (``-bad``: fails on a moved pin)
   * - ``make grade-config``, ``make grade-config-check``
     - writes the grade's sign-off configurations and partition design file,
       or checks that they are up to date
   * - ``make handoff-1100``, ``make handoff-sdc-check-1100``
     - the grade's hand-off in build/handoff_1100, and its constraint check

6. Release 1.1
==============

Release 1.1 maps two counters of the unwrap at the free register addresses
0x06 (``UNWRAP``, steps up and down) and 0x07 (``SLIPS``, resolved steps of
at least N/4 angles), as doc/interface.rst section 3.4 gives, and raises the
ID register to 0x4350_5202. The frozen sources of release 1.0 stay as they
were, so ``make`` still rebuilds both release 1.0 databases. The change lives
in eco/ as patches to the RTL, the testbench and the reference model, which
make applies to a copy in build/eco/src. The change order flow/eco/eco.tcl
copies the changed cones of the resynthesized top into release 1.0's routed
top with every start cell held, then routes, fills, extracts and writes DEF,
GDS and views. The monitor's 59 registers join top chain 32, which grows from
900 to 959 flops.

.. image:: images/slioch_cpr_eco_layout.png
   :alt: Routed top of release 1.1: the 435 cells of the change order in magenta, all in the center region

The change order placed its 435 cells (the monitor's 59 registers and 376
copied logic cells, drawn in magenta by ``make eco-picture``) in the center
region, most beside the register port and file and 65 among the estimator's
cells, so the partitions are release 1.0's. images/slioch_cpr_eco_center.png
enlarges the center region.

The sign-off configuration signoff/slioch_cpr_eco.toml is written by ``make
eco-config`` from the top's configuration and eco/frozen.toml, and includes
the top's locked limits unchanged. Its ``[frozen]`` table starts from release
1.0's routed top and keeps pins, outline, placement and clock tree, with the
removed cells and the monitor's new clock sinks listed. The goals come from
the change order's estimate, written before its first run. The frozen
figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Frozen figure
     - Estimate
     - Sign-off
     - Goal, at most
   * - cells added
     - 435
     - 435
     - 520
   * - cells removed
     - 106
     - 106
     - 128
   * - cells moved
     - \
     - 0
     - 0
   * - cells resized
     - \
     - 0
     - 0
   * - nets rerouted
     - 926
     - 863
     - 1,110

The hand-off now times every endpoint that the sign-off times in the shift
mode too, and its partition views come from the sign-off's extraction
(doc/integration.rst section 9.5). ``make handoff`` writes release 1.1 and
``make handoff-release`` release 1.0.

CI runs the function checks of the top of release 1.1 (lock, design, bench,
mutants and coverage on the patched sources) and the monitor's wrap check.

The folder eco/ holds the patches to RTL, testbench and model, the frozen
table and goals, and the change order's make targets and checks. Its layout
scripts are in flow/eco/. runs/r12_eco.rst records the change order, its
failures and the figures before and after, runs/r13_release.rst the full
rebuild in the working folder and runs/r14_release.rst the release run from a
clean clone. The release's own make targets are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make signoff-1.1``
     - both levels of release 1.0 to GDS and views, the change order, the
       whole sign-off of the partition and of both tops, the own checks on
       both tops, the before-and-after report, the hand-off and its
       constraint check
   * - ``make eco-src``, ``make eco-synth``
     - the patched copy of the sources in build/eco/src, and its synthesis
   * - ``make eco-patch``, ``make eco-route``, ``make eco-final``,
       ``make eco-views``
     - the change order's estimate, the change order on release 1.0's routed
       top, fill, extraction, GDS and views
   * - ``make eco-config``, ``make eco-config-check``
     - writes signoff/slioch_cpr_eco.toml, or checks that it is up to date
   * - ``make eco-function``, ``make eco-signoff``
     - the function checks and the whole sign-off of the top after the
       change order
   * - ``make eco-check-wrap``
     - the monitor's counters past 0xFFFF (``-bad``: fails on saturating
       counters)
   * - ``make eco-own-checks``, ``make eco-report``
     - the own checks on the top of release 1.1, and its path slack and IR
       before and after
   * - ``make eco-picture``
     - the layout picture with the change order's cells marked

7. Release 1.0
==============

Release 1.0 is commit 970636c (run r11). One ``make signoff RELEASE=1
THREADS=8`` from a clean checkout of it rebuilt both levels from RTL to GDS
and gave SIGNOFF PASS at both levels in 43 minutes, with the own checks and
the hand-off. Its final DEF digests begin with 848d38925174b3ff (partition)
and 6f1d7c41ebfcb8ad (top), and release 1.1's build rebuilds the same files
before the change order.

.. image:: images/slioch_cpr_layout.png
   :alt: Routed top: placed cells of the eight partitions and the center region, shaded by unit, with the sixteen SRAMs in blue

The picture is drawn by flow/common/layout_picture.py from the routed DEFs of
runs r08 and r11, which are identical. In each partition the symbols enter on
the north edge through the deskew line (blue, SRAM A at the top of the macro
column), pass the angle array (orange) and its distance port (yellow), and
leave on the south edge through the phase delay (purple) and the re-skew line
and derotator (green, SRAM B at the bottom). The center region (red outline)
holds the estimator (red), the register port (cyan) and the BIST and TAP
(white). Cells without a unit in their names (logic and buffers) are grey.
The partitions east of the center are mirrored.

8. RTL freeze
=============

The RTL is frozen at commit 742f332 with the outline below (run r03). A later
change to the RTL needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Outline
     - Utilization
   * - die
     - 544.050 x 108.810 um
     - \
   * - partition, eight
     - 52.164 x 98.550 um
     - 52.0% sized, 55.5% routed
   * - center region
     - 37.7 x 98.6 um
     - 52% sized
   * - channels
     - 9.85 to 9.90 um, end gaps 5.0 um
     - \

9. Open items
=============

The items below are open. doc/integration.rst section 8 lists the same items
for chip integration.

9.1 Size and estimates
----------------------

* The size estimate of 223,000 instances is not reached (runs r01, r08, r14
  and r16). The block places 143,018 cells at the largest accepted number of
  test angles in release 1.1 and 140,827 in the 1.1 GHz grade, and the
  specification gives the corrected planned size.
* The SRAM view is typical only and the macro has no GDS, so its timing,
  power and IR figures are estimates, and DRC and LVS see it as a black box.
* The DRC deck runs on a sample of windows (36 of 60 at the partition, 121 of
  605 at the top), and markers in rules that stock blocks also break are not
  judged.

9.2 Surviving mutants
---------------------

* Mutants survive the sign-off's mutant check. Three survive at the top (27
  of 30, in both releases and in the grade). At the partition two survive at
  1.0 GHz (28 of 30 in runs r16 and r17, where earlier records give 29 of
  30) and three in the grade (27 of 30).
* Mutant 8 of the partition, the clock gate's test enable inverted at its SE
  pin, makes the gated clock run in every cycle. The sign-off neither catches
  nor sets it aside. ``make check-mutant-proof`` proves the angle array with
  the clock gate's test enable inverted equal to the array at its outputs in
  every cycle (k-induction at depth 6, one angle unit standing for twenty,
  resets of two cycles or more, checks/README.rst section 4.3), and its wrong
  copy fails in ``make check-mutant-proof-bad``.
* Mutant 25, the angle unit's clip compare, is caught at 1.0 GHz by
  ``test=resets`` and survives at the grade's period, because the locked
  testbench's traffic falls on other cycles. The testbench is locked, so no
  test was added.
* Each of the other survivors is proved equivalent on its own unit by ``make
  check-mutant-proof`` (the derotator's saturation bound, the deskew read
  pointer's reset value and the reset synchronizer's ``test_mode`` input at
  its inverter) or proved unreachable (the phase delay's index sign bit,
  which the four-state testbench catches). The deskew proof assumes a deskew
  of at most 40 and no BIST read and write in one cycle, which the register
  file and the BIST controller give but the proof does not.
* The grade's mutants and coverage ran again in its whole sign-off on the
  unchanged RTL (27 of 30 at the top, the same survivors). The locked bench
  at 0.909 ns was run only for the monitor test, whose check the grade patch
  replaces.
* Release 1.3's mutant checks (runs r19 and r20) caught 30 of 30 at the
  partition and 18 of 20 control mutants. The two survivors (101 and 108)
  hold the angle array's clock gate open, in RTL that release 1.3 does not
  change. ``make check-mutant-proof`` proves the array equal to each at its
  outputs in every cycle for resets of two cycles or more, with one angle
  unit standing for twenty (checks/README.rst, section 4.3). The top caught
  27 of 30 with release 1.1's three survivors, which the same target proves.
  No mutant survived in the two changed units.

* Release 1.6's top caught 27 of 30 and 20 of 20 control mutants (run
  r30). Two survivors, 17 and 20 (the reset synchronizer's ``test_mode``
  input and the deskew read pointer's reset value), are proved by ``make
  check-mutant-proof``. The third, 26, holds bit 0 of ``drain_count`` at 0 in the
  compare that lowers ``bist_active``; ``ACTIVE_LAST`` is 13, so the
  compare gives the same result at every count, and ``make
  fix-mutant-proof`` proves the controller with it equal to release 1.6's
  at every output and register from any common state. Its bad proof, bit 1
  held at 0, fails.

9.3 Identification, views and hand-off
--------------------------------------

* The IDCODE's manufacturer field is 0, which names no JEDEC manufacturer.
* The frozen check of release 1.1 starts from release 1.0's routed DEF,
  because the sign-off cannot read the router's database.
* Release 1.1's top signs off on the partition views written from the
  router's extraction, and its handed-off views come from the sign-off's
  (FF setup 416.748 ps against 415.691 ps, every other figure the same). The
  1.1 GHz grade's top signs off on the views from the sign-off's extraction.
* The hand-off constraints were read in OpenSTA and OpenROAD only. OpenROAD
  warns (STA-1521) on the clock gate input that the shift files state as 0,
  and pulse-width checks through that gate were not compared.
* The grade's test view gives the BIST wait at 1 GHz. doc/integration.rst
  section 10.1 states which figure applies at 0.909 ns.

9.4 Release 1.3
---------------

* Release 1.3 is not a drop-in for release 1.1's clock tree. Its mean
  ``clk`` arrival is 15.7, 12.7 and 10.9 ps later at SS, TT and FF against
  the 5 ps allowed (run r19, four trees tried). Its hand-off says so and
  gives the figures.
* The proofs of release 1.3's delay lines run at narrowed data widths (2
  phase bits, 2 angles), because at the design's widths they exceed the
  time-out. A mid-run reset shorter than eight cycles gives the window other
  values than release 1.1's, which the specification's 100-cycle minimum
  reset excludes. The phase delay returns other words from before a reset
  for 40 - tap cycles after it, which no valid word reads.

9.5 Release 1.4
---------------

* The islands in the top's channels have no ungated clock leaf within 7 um,
  and most none within 60 um, because the only clock nets there drive the
  partitions' ``clk`` pins. A spare flop in a channel needs a new clock
  branch.

9.6 Repeated code
-----------------

* Only the ECO's testbench uses the shared tb/cpr_bench_tasks.svh. The check
  benches (release 1.4's revision bench among them), the hand-off BIST bench
  and release 1.0's frozen testbench keep
  their own copies of the DUT hookup and the register port and TAP tasks,
  which ``duplicates`` lists, and flow/eco/eco_final.tcl repeats part of the
  frozen top's final stage.
* flow/common/change_order.tcl, which release 1.4's change orders use,
  repeats the patch, placement and routing steps of flow/eco/eco.tcl.
  Release 1.1's script is kept as released, so that its layout rebuilds to
  its released digest. flow/spare/final.tcl and flow/spare/views.tcl repeat
  the fill, extraction and view steps of the flow's and the ECO's own.
  flow/metal/final.tcl repeats release 1.4's final stage but for the fill,
  which release 1.5 keeps, because release 1.4's script stays as released.
  metal/release.mk, metal/checks.mk and metal/handoff.mk repeat release
  1.4's make fragments with release 1.5's folders.

9.7 Release 1.5
---------------

* The top signs off as SIGNOFF OPEN, not PASS. The frozen check counts 3
  cells added and 3 removed for the three tie pairs whose nets move, against
  goals of 0, while its base-layer and placement items and ``make
  metal-masks`` find no cell changed. Both goals stand in signoff/pending as
  ``tool:`` rows, and the top can't pass the release bars with them. Tried
  again with signoff 1.6d (run r30), the check gives the same counts.
* The release runs of releases 1.0 to 1.6 from one clean clone (runs r31
  and r32, commits ac5e134 and 6f6cfe1) signed off every other level with
  the release bars and matched every released digest, but fail in release
  1.5's lane: its top gives SIGNOFF FAIL with the release bars on the two
  rows, and its hand-off's MANIFEST fails with it. Release 1.6's steps in
  the same lane all pass.
* The crossing of the register port's registers into the flag in ``shift``
  is listed with its reason, and the crossing check takes it unverified.
* On a scratch copy of the RTL in which ``rp_rst_n`` also clears the flag,
  ``flag_resets`` fails on its three ``rp_rst_n`` reads (``register 03 reads
  00000000, expected 00000004``), but its message names the register, not
  the reset. In the locked bench, a test run after ``resets`` in one
  simulation fails, so none of the flag tests follows it.
* The route step may move a kept net's wires aside for others: the reset
  net of the monitor's counts kept 53 of its 68 wire pieces.

9.8 Release 1.6
---------------

* ``ID`` and the IDCODE read as in release 1.5 (0x4350_5203 and
  0x2000_1001), so neither software nor a tester can tell release 1.6 from
  release 1.5 by them. The revision fields change in metal alone, but the
  repair changed no field.
* The twelve-angle check (``make fix-angles``) runs on the RTL alone. No
  netlist is built at 12 angles, because the partition is hardened at 20.
  It runs at deskew 0 and reads neither ``UNWRAP`` nor ``SLIPS``.
* The bench finds E from the time of the Update-DR edge, by the rule of
  doc/interface.rst section 6, and checks that the controller took the
  start at that edge; no port shows E.
* The boundary of a start request first sampled at the end of a run (E +
  656 ignored, E + 657 a new run, doc/interface.rst section 5) was found
  with a scratch bench on release 1.6's RTL, but no test of the project's
  bench times a second start to the end of a running run.
* The benches of releases 1.0 to 1.5 have no test of ``tdo`` while
  ``trst_n`` is low, and pass with a TAP whose reset leaves ``tdo`` as it
  was. Release 1.0's bench is a locked file, and releases 1.1 to 1.5 keep
  the benches that they were signed off with; release 1.6's bench has the
  test (section 1.3), and CI runs it on release 1.6's sources, whose
  ``tdo`` register is that of every release.
* fix/checks.mk writes its own cell models from the slow-corner Liberty for
  the twelve-angle check, as the check benches of earlier releases do.
* fix/release.mk runs release 1.5's own checks, hand-off and spare list
  with release 1.6's folders by substituting them into release 1.5's
  settings, so the two releases' make fragments depend on each other.
