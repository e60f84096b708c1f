.. ===========================================================================
.. integration.rst : notes for chip integration of Slioch-CPR
.. ===========================================================================

=============================
Slioch-CPR integration notes
=============================

Slioch-CPR is delivered as one hard block, ``slioch_cpr``, a strip of
544.050 x 108.810 um that sits between the equalizer to its north and the FEC
decoder to its south. It holds eight hardened ``cpr_subcarrier`` partitions,
the top's own logic in a center region and sixteen ``fakeregfile_64x64``
SRAM macros of the ASAP7 platform, two in each partition. It runs on three
asynchronous clocks (``clk`` at 1.0 GHz, ``rp_clk`` at 100 MHz and ``tck`` at
50 MHz) and one supply pair, VDD and VSS. Both levels were signed off in run
r08 (runs/r08_signoff_pass.rst), and release 1.0 rebuilt the same layouts
from a clean checkout and signed them off again with the release bars (run
r11, runs/r11_release.rst), with every figure equal to r08's. Release 1.1
adds two read-only registers to the top by a change order on release 1.0's
routed top, and keeps release 1.0's partition (run r12, runs/r12_eco.rst);
a clean clone of commit 033dd29 rebuilt and signed off release 1.1 with the
release bars (run r14, runs/r14_release.rst).
Sections 2 to 7 give the figures of release 1.0, and section 9 gives what
release 1.1 changes. Every figure names the run that made it.

1. Views and manifest
=====================

``make handoff`` builds both levels and collects their views in
``build/handoff``. It hands off release 1.1, the top after the change order
with the partition of release 1.0, and ``make handoff-release`` writes the
hand-off of release 1.0 into ``build/handoff_1.0``. The partition's views are
included for flat analysis and for the GDS merge, because the top's layout
instantiates them. The folders are listed below.

=============== ================================================= ==============================================
Folder          Files                                             Contents
=============== ================================================= ==============================================
``gds/``        ``slioch_cpr.gds``, ``cpr_subcarrier.gds``        layout, SRAMs as empty cells
``lef/``        ``slioch_cpr.lef``, ``cpr_subcarrier.lef``        abstracts
``lib/``        ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``      timing models, one per corner, the
                                                                  partition's written from the sign-off's
                                                                  parasitics (section 9.5)
``netlist/``    ``slioch_cpr.v``, ``cpr_subcarrier.v``            routed netlists
``spef/``       ``<level>.SS.spef``, ``.TT.spef``, ``.FF.spef``   parasitics of one copy each, as the sign-off
                                                                  extracted them at each corner
``sdc/``        ``<level>.<mode>.<corner>.sdc``                   self-contained constraints, written by
                                                                  ``handoff/write_sdc.tcl``
``ir/``         ``summary.rst``, maps and node voltages per level static IR results, written by
                                                                  ``handoff/ir_results.py``
``test/``       ``test_view.rst``, ``scan_chains.csv``,           scan chains, test access port and BIST
                ``scan_order_<level>.txt``                        procedure, written by ``handoff/test_view.py``
``MANIFEST``    \                                                 every file with its size and SHA-256
=============== ================================================= ==============================================

Each SDC file holds the constraints of one level in one mode (``func``,
``shift`` or ``mbist``) at one corner and sources no other file. The port
budgets count from the mean clock arrival at the block's registers, so each
file writes every port delay as a number from the ideal clock edge: the
budget plus the late arrival (``-max``) or the early arrival (``-min``) of a
reference register at that corner. The header names the reference register
of each clock and its arrivals. Read in OpenSTA with the routed netlist, the
SPEF of its corner and the kit's Liberty (the partition's own view at the
top), each file gives the signed-off worst setup and hold slack of its mode
and corner within 1 ps, and times exactly the endpoints and checks that the
sign-off timed (runs r10 and r12, and ``make handoff-sdc-check`` at every
sign-off). In ``shift`` the partition's clock gate
(``u_angle_array.u_clock_gate.u_icg``) has its SE pin held at 1 by
``scan_en``, and OpenSTA then passes no rising edge through it. The
partition's shift files therefore state that pin as 0, with a comment, so
that the registers behind the gate are timed (section 9.5).

``MANIFEST`` gives each file's path, size in bytes and SHA-256, the commit it
was built from, the run record and the verdict of each level's sign-off. A
file that a sign-off read is marked with that level where its digest equals
the one that the sign-off recorded, and ``make handoff`` fails where one
differs or where a level did not pass.

The timing corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF. The SRAM
macro's Liberty view is typical only, and the constraints derate it by 1.45
late at the slow corner and 0.75 early at the fast corner (specification
section 7). The platform has no layout for the macro, so the GDS holds an
empty cell named ``fakeregfile_64x64`` and the chip's GDS merge must supply
it.

2. Floorplan, pins and keep-outs
================================

2.1 Outline
-----------

The die runs from (0, 0) to (544.050, 108.810) um and the abstract is a LEF
``CLASS BLOCK`` of that size. West to east it holds ``u_sc0`` to ``u_sc3``
(placed R0), the center region and ``u_sc4`` to ``u_sc7`` (placed MY), each
partition 52.164 x 98.550 um with its lower edge at y = 5.088 um. The lower
left corners of the partitions are given below (run r08).

========= ========= ========= ========= ========= ========= ========= =========
``u_sc0`` ``u_sc1`` ``u_sc2`` ``u_sc3`` ``u_sc4`` ``u_sc5`` ``u_sc6`` ``u_sc7``
========= ========= ========= ========= ========= ========= ========= =========
4.992     67.056    129.072   191.136   300.756   362.772   424.836   486.900
========= ========= ========= ========= ========= ========= ========= =========

2.2 Signal pins
---------------

Every signal pin is on the die edge. The pins of each group are listed below
with their layer, edge and range in um, taken from
``build/slioch_cpr/final.def`` of run r08. Symbol pins are 0.024 x 0.384 um on M5, ``clk`` and ``rst_n``
0.024 x 0.084 um on M5, and the west pins 0.084 x 0.024 um on M4.

======================================= ====== ====== =========================================
Pins                                    Layer  Edge   Range
======================================= ====== ====== =========================================
``rx_data``, ``rx_valid``               M5     north  over their partition, next table
``tx_data``, ``tx_valid``               M5     south  over their partition, next table
``clk``                                 M5     north  x = 271.500
``rst_n``                               M5     north  x = 258.828
``rp_*`` (77 pins)                      M4     west   y = 78.060 to 92.652
``tck``, ``trst_n``, ``tms``, ``tdi``,  M4     west   y = 92.172 to 94.380
``tdo``
``scan_in``, ``scan_out`` (76 pins)     M4     west   y = 2.028 to 91.692
``scan_en``                             M4     west   y = 9.612
``test_mode``                           M4     west   y = 35.340
======================================= ====== ====== =========================================

The symbol pins of subcarrier k stand over the column of its partition, at the
same x on the north and south edges, as given below. The equalizer's outputs
and the FEC decoder's inputs should leave and arrive at the same columns, so
that no symbol wire crosses the strip.

=========== ============================== ===============
Subcarrier  ``rx_data``, ``tx_data`` bits  ``*_valid``
=========== ============================== ===============
0           x = 5.916 to 55.452            x = 56.220
1           x = 67.980 to 117.516          x = 118.284
2           x = 129.996 to 179.532         x = 180.300
3           x = 192.060 to 241.596         x = 242.364
4           x = 302.460 to 351.996         x = 301.692
5           x = 364.476 to 414.012         x = 363.708
6           x = 426.540 to 476.076         x = 425.772
7           x = 488.604 to 538.140         x = 487.836
=========== ============================== ===============

2.3 Power and keep-outs
-----------------------

The block routes signals on M1 to M7 and carries VDD and VSS on M8 and M9.
Its supply pins are the M9 straps, 1.6 um wide at a 5.4 um pitch and running
north to south from y = 0.261 to 108.549 um (101 VDD straps and 100 VSS
straps). The abstract obstructs every layer from M1 to M9 over the whole die,
so the chip routes no signal and no power over the block. Power reaches it
only from the bumps above, through the M9 straps.

The block was analysed with a 50 um bump array of 11 columns and three rows,
pads of 16 um, at the centres x = 22.025 + 50 j um (j = 0 to 10) and
y = 4.405, 54.405 and 104.405 um (``build/slioch_cpr/bumps.rpt``). A bump is
VDD where its row and column numbers add to an even number, so the rails
alternate along each row and from row to row. Each bump feeds the straps of
its rail under its pad at four points on each strap. The chip's bump plan must
put bumps of the same rails at these positions, because the IR results of
section 5 hold only for this feed.

3. Clocks
=========

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized. Every port delay counts from the mean clock
arrival at the block's registers (doc/interface.rst section 1), so the
chip's tree must balance its own registers at the block's boundary against
that mean arrival, not against the clock pin. The insertion delay from each
clock pin to the mean arrival at its registers is given below, from the
sign-off of the top in run r08 (``clock_arrival_*`` in
``build/signoff/slioch_cpr/report.json``, the same in every mode).

=========== ================= ========= ========= =========
Clock       Period            SS        TT        FF
=========== ================= ========= ========= =========
``clk``     1 ns (20 ns)      420.1 ps  303.8 ps  235.8 ps
``rp_clk``  10 ns (20 ns)     243.3 ps  180.4 ps  146.5 ps
``tck``     20 ns             266.6 ps  200.3 ps  165.0 ps
=========== ================= ========= ========= =========

The period in parentheses applies in scan shift. Inside the block the top
starts each partition's ``clk`` pin early by the partition's own insertion
delay, 165.2 ps at SS, 121.3 ps at TT and 96.5 ps at FF
(``build/cpr_subcarrier/insertion_*.txt``, run r08), so the partitions'
registers and the top's share one mean arrival. The skew across the
hierarchy at the boundary registers was 27.6 ps at SS and 23.4 ps at FF, and
the skew of the top's own port registers 11.4 ps (run r08).

The chip's tree must therefore reach the block's ``clk`` pin 420.1 ps ahead
of the registers of the equalizer and the FEC decoder that exchange symbols
with it at SS, 303.8 ps at TT and 235.8 ps at FF. The insertion delay of the
block shrinks by 184 ps from SS to FF, and a chip tree that scales
differently uses up setup margin at one corner and hold margin at the other.
The Liberty views time every port from the clock pin, so their arcs already
contain this delay, and a chip analysis with them at each corner checks the
balance directly. The same holds for ``rp_clk`` against the host of the
register port, whose budgets are 5 ns, and for ``tck`` against the tester.

4. Resets
=========

Each reset is active low and asynchronous at its pin. ``rst_n`` and
``rp_rst_n`` are released on an edge of their own clock by a two-flop
synchronizer, and the logic behind them resets synchronously, so their
clocks must run during the reset. ``trst_n`` clears the test access port and
releases it asynchronously. The minimum length of each reset, from the
specification (section 6.2), is given below.

=============== =================================== =========================================
Reset           Minimum length                      Clock that must run
=============== =================================== =========================================
``rst_n``       100 ``clk`` cycles (100 ns)         ``clk``
``rp_rst_n``    4 ``rp_clk`` periods (40 ns)        ``rp_clk``
``trst_n``      3 ``tck`` periods (60 ns)           none, it clears the test access port
                                                    asynchronously
=============== =================================== =========================================

At power-up all three resets are asserted together with ``test_mode`` and
``scan_en`` at 0 and the clocks running, held for at least their minimum
lengths and released in any order. ``tms`` must be high while ``trst_n``
rises, as IEEE 1149.1 requires. Counting from edge 0, the first ``clk``
edge that samples ``rst_n`` high, the top's own logic leaves reset in cycle
1, the memory BIST controller in cycle 2 and the partitions in cycle 4
(specification section 6.3). A symbol word passes the block in 67 cycles,
and ``tx_valid`` stays 0 until the first valid words come out.

``trst_n`` must be asserted at power-up even where the test access port is
never used. The port's state, instruction and start request power up
unknown and clear only from ``trst_n`` or in Test-Logic-Reset, and a start
request left over can begin a BIST run that takes the SRAMs from the
datapath (design review, finding S1). Holding ``trst_n`` low in mission mode
is allowed. Each reset alone has the effect that the specification gives
(section 6.2). No port accepts a transfer while the logic behind it is in
reset, and a register access that reaches the core during a core reset waits
and is carried out when the reset ends. With ``test_mode``
at 1 the synchronizers are bypassed and the tester drives every reset
directly.

5. Power and IR drop
====================

5.1 Power
---------

The power of each mode is given below at the typical corner (0.7 V, 25 C).
The functional figures are the sign-off's, on the power-virus workload
(random 16-QAM on every subcarrier at full rate, run r08). The shift and BIST
figures were read from the final netlists at the same corner, by a method
that agrees with the sign-off's within 0.5%, on a window of random bits
shifted through all 38 chains at 50 MHz and on the 656 cycles of a March C-
run on all sixteen SRAMs (run r09b).

=============================== ============== ============== ==============
Level                           ``func``       ``shift``      ``mbist``
=============================== ============== ============== ==============
one partition                   22.00 mW       1.46 mW        16.05 mW
its two SRAMs                   11.16 mW       0.80 mW        11.06 mW
top's own cells                 15.06 mW       1.16 mW        7.02 mW
block                           190.3 mW       12.85 mW       135.4 mW
=============================== ============== ============== ==============

Each SRAM macro draws 5.6 mW in ``func`` and 5.5 mW in ``mbist`` by its
typical-only view (runs r09 and r09b), where the specification assumes 3 mW,
so every figure that includes the macros is an estimate. Glitch power is left
out in all three modes, and the capture cycles of scan, the test access
port's setup before a BIST run and the other corners were not measured.
Leakage at the slow corner is several times that at TT.

5.2 Static IR drop
------------------

The specification allows 3% of the supply on any rail at 1.25 times
power-virus power, shared out as 0.6% inside a partition and 1.8% from the
bumps to the partitions' supply pins at 1 times that power (specification
section 10). The drops of the two levels add. The worst drops are given
below.

=============== ====== ================= ====== ======================================== ======
Level           Rail   Drop at 1x power  Limit  Worst point                              Run
=============== ====== ================= ====== ======================================== ======
partition       VDD    0.538% (3.76 mV)  0.6%   centre of SRAM A                         r08
partition       VSS    0.378% (2.64 mV)  0.6%   centre of SRAM A                         r08
top             VDD    1.115% (7.80 mV)  1.8%   a window register of the estimator       r08
top             VSS    1.002% (7.02 mV)  1.8%   root buffer of the partitions' clock     r08
both, added     VDD    1.65%             2.4%   \                                        r08
=============== ====== ================= ====== ======================================== ======

Drops are in percent of the 0.7 V of the typical corner at which sign-off
computes power. The sum of 1.65% on VDD is 2.07% at 1.25 times power-virus
power, against the specification's 3%. The partition meets its share only
with the widened M5 straps over its SRAMs. Without them it dropped 0.924% on
VDD and 0.784% on VSS (run r09). The drop of a partition peaks at its SRAMs,
not in its angle units, and rests on the SRAM's typical-only view, so it is
an estimate. The figures run from the bumps to the cells, so the drop of the
chip's bumps and package comes on top of them.

``build/handoff/ir`` holds, for each level and rail, the node voltages, a map
of the drop and the feed points, with ``summary.rst`` naming the report that
each comes from.

6. Test
=======

6.1 Modes
---------

The block has three modes, each timed with its own constraint set. The
static inputs of each are given below.

========= =============================================== ============= ===========
Mode      Clocks                                          ``test_mode`` ``scan_en``
========= =============================================== ============= ===========
``func``  ``clk`` 1 ns, ``rp_clk`` 10 ns, ``tck`` 20 ns   0             0
``shift`` every clock 20 ns                               1             1
``mbist`` as ``func``, a BIST run owning the SRAMs        0             0
========= =============================================== ============= ===========

6.2 Scan
--------

The top has 38 scan chains on ``scan_in[37:0]`` and ``scan_out[37:0]``.
Chains 0 to 31 run through the partitions, four in each in order (chain 4k + j
is chain j of ``u_sc<k>``), and chains 32 to 37 hold the top's own flops,
each on one clock. No chain mixes clocks, so no lockup latch is needed. The
chains are summarized below, read from the final layouts by ``make
handoff-test`` (``build/handoff/test/scan_chains.csv``).

=============== ========== ============ =================== ====================
Chains          Clock      Flops each   Inverting           Through
=============== ========== ============ =================== ====================
0 to 31         ``clk``    662 or 663   all but 4k          the partitions
32 to 35        ``clk``    900 or 901   33 and 35           \
36              ``rp_clk`` 77           yes                 \
37              ``tck``    74           no                  \
=============== ========== ============ =================== ====================

Every SDFHx1 flop returns QN, so a chain returns the complement of the bit
shifted in when its length is odd. The longest chain holds 901 flops, so a
load takes 901 shift cycles (18.02 us at 50 MHz), and 959 in release 1.1
(section 9.2). The fourteen flops of the
reset synchronizers and the test access port clear asynchronously and stay
out of the chains. ``scan_order_slioch_cpr.txt`` lists the flops of every
chain from scan input to scan output.

6.3 Test access port
--------------------

The test access port follows IEEE 1149.1, apart from its update edge
(doc/interface.rst section 5), with a 4-bit instruction register that
captures 0001. Data shifts least significant bit first, and ``tdo``
changes on the falling edge of ``tck``. The instructions are listed below.
Every other code selects BYPASS.

=========== ======= ================ ==================================================
Instruction Code    Data register    Contents
=========== ======= ================ ==================================================
IDCODE      0001    32 bits          0x1000_1001 (version 1, part 0x0001), selected in
                                     Test-Logic-Reset
MBIST       1000    18 bits          captures [0] done, [1] busy and [17:2] fail flags,
                                     starts a run at update when [0] is 1
BYPASS      1111    1 bit            0
=========== ======= ================ ==================================================

6.4 Memory BIST
---------------

One BIST run tests all sixteen SRAM macros at once with March C- at the
``clk`` rate, started and read through the test access port. The sequence
below starts from Test-Logic-Reset, with ``clk`` and ``tck`` running, every
reset released and ``test_mode`` and ``scan_en`` at 0. The cycle counts hold
for ``clk`` at 1 GHz and ``tck`` at 50 MHz.

==== ====================================================== ==============
Step Action                                                 ``tck`` cycles
==== ====================================================== ==============
1    to Run-Test/Idle (``tms`` = 0)                         1
2    instruction scan of MBIST (1000)                       10
3    18-bit data scan with bit 0 at 1, which starts the     23
     run at Update-DR
4    stay in Run-Test/Idle                                  33 or more
5    18-bit data scan of zeros, which shifts out done       23
     first, then busy and the fail flags
==== ====================================================== ==============

A passing run reads done 1, busy 0 and all sixteen fail flags 0. Flag 2k + m
(data register bit 2k + m + 2) belongs to partition k, with m = 0 for SRAM A
(deskew line) and m = 1 for SRAM B (re-skew line). A scan of zeros leaves a
run alone, so step 5 may repeat until done reads 1.

The run makes 10 operations on each of the 64 words, one a cycle, 640 in all.
Busy rises two ``clk`` cycles after the first edge that samples the start
request (E), the operations fill cycles E + 2 to E + 641, and done rises at
E + 658 after the compare pipeline drains (doc/interface.rst section 6). With
one more cycle for the start to reach the synchronizer and one for it to
resolve, the run ends within 660 ns of the Update-DR edge. Done then passes
two ``tck`` synchronizer stages, so the Capture-DR of step 5 must come at
least 36 ``tck`` edges after that Update-DR, which step 4 ensures. At other
clock rates step 4 lasts at least 660 ``clk`` periods, rounded up to whole
``tck`` cycles.

``make handoff-test`` ran this sequence on the final netlists of both levels
with the SRAM model and counted the operations at the BIST pins of all eight
partitions. It counted 640 operations (320 reads and 320 writes) on all
partitions alike, done at E + 658, and done readable 35 ``tck`` edges after
the start, each as the arithmetic gives.
``build/handoff/test/test_view.rst`` records the figures with the digests of
the netlists that they come from. The netlist BIST check of run r08 passed
on the same netlists with no fail flag, and flagged exactly the macro that
carried a planted fault.

7. Timing exceptions
====================

Every timing exception of both levels is listed in the specification
(section 11.1) with its reason, the endpoints that it covers in each mode and
the check that shows it safe. None is a multicycle path, and none drops a
setup check. They fall in the groups below (run r08).

* Crossings between ``clk`` and ``rp_clk`` and between ``clk`` and ``tck``,
  both ways, are bounded by one ``clk`` period of data path delay without
  clock latency, and hold is not timed between the asynchronous clocks.
  Every such path ends at a two-flop synchronizer or is qualified by one.
  In ``func`` the bounds cover 121 endpoints from ``rp_clk``, 33 to it, 1
  from ``tck`` and 19 to it.
* ``rst_n``, ``rp_rst_n`` and ``trst_n`` are bounded by one period of their
  own clock from the pin, and hold is not timed on them. In ``shift`` the
  bypass of the reset synchronizers lets ``rst_n`` and ``rp_rst_n`` reach
  the synchronous reset logic of scan flops, whose scan input is selected
  while shifting.
* ``test_mode`` and ``scan_en`` are held by case analysis in each mode, and
  in ``mbist`` the BIST controller's busy register and the broadcast
  registers that select the SRAMs are held busy, at the top and at each
  partition's ``bist_active`` port.

The sign-off command counts 17 exceptions at the top (three case analysis
commands and seven bounds, each with its hold false path) and four case
analysis commands at the partition. A chip analysis that reads the hand-off
SDC files carries them over as they are.

8. Open items and estimates
===========================

The items below are open or rest on estimates. A chip integrator should
treat the figures that they affect as such.

* The statement of work estimated about 223,000 placed instances. The block
  places 142,689 cells at ``N_ANGLES`` = 20, the largest accepted value, as
  the specification derives (section 9.2, runs r01 and r08), and 143,018
  in release 1.1 (run r12).
* The SRAM macro has a typical-only timing view, derated at the other
  corners, and no layout. Its timing, power and IR figures are estimates,
  the GDS holds an empty cell for it, and DRC and LVS see it as a black box.
* The DRC deck ran on a sample of windows, 36 of 60 at the partition and 121
  of 605 at the top, and markers in rules that stock blocks also break were
  not judged (runs r08 and r12).
* Mutants of the RTL survive the sign-off's mutant check and are still
  counted by it: three at the top, the same in releases 1.0 and 1.1 and in
  the 1.1 GHz grade, and at the partition one in runs r05 and r12 and two in
  runs r16 and r17. The second is mutant 8, the clock gate's test enable
  inverted at its SE pin, which makes the gated clock run in every cycle; the
  sign-off neither catches nor sets it aside, and no proof of it was made. ``make check-mutant-proof`` proves the
  derotator's saturation bound, the deskew read pointer's reset value and the
  reset synchronizer's ``test_mode`` input at its inverter equal to the RTL
  on their own units, and the phase delay's index sign bit never set, with
  the four-state testbench catching the mutant that sets it. The deskew
  proof assumes a deskew of at most 40 and no BIST read and write in one
  cycle, which the register file and the BIST controller give but the proof
  does not.
* The IDCODE's manufacturer field is 0, which names no JEDEC manufacturer.
* The sign-off's frozen check of release 1.1 reads release 1.0's top from
  its DEF, because the sign-off cannot read the router's database (run r12).
* Release 1.1's top signs off on the partition's views written from the
  router's extraction. Its handed-off views come from the sign-off's
  extraction, and with them the top's setup slack at FF in ``func`` and
  ``mbist`` is 416.748 ps against 415.691 ps (section 9.5). Every other
  figure is unchanged. The 1.1 GHz grade's top signs off on the views from
  the partition's sign-off extraction, the files that its hand-off ships.
* The hand-off constraint files were read in OpenSTA 3.1.0 and OpenROAD only.
  Pulse-width checks through the partition's clock gate were not compared
  with the sign-off's. OpenROAD warns (STA-1521) that the clock gate input
  stated as 0 in the shift files differs from its propagated value.
* The check benches (``checks/*_tb.sv``, ``handoff/mbist_timing_tb.sv``) and
  the frozen testbench of release 1.0 still hold their own copies of the
  register port and TAP tasks. Only the ECO's testbench uses the common
  ``tb/cpr_bench_tasks.svh``.
* The insertion delays of section 3 are release 1.0's. Section 10.2 gives
  release 1.1's, which lie within 1 ps of them (run r17).
* The BIST cycle counts of section 6.4 come from ``make handoff-test`` in the
  release run r11.
* One mutant of the partition, the angle unit's clip compare
  (``rtl/cpr_angle_unit.v`` line 123, bit 1 of ``error_wide_i`` inverted), is
  caught at 1.0 GHz by ``test=resets`` and survives at the 1.1 GHz grade's
  period, because the locked testbench's traffic falls on other cycles at
  another clock ratio. The testbench is locked for the grade, so no test was
  added, and the grade's partition passes the mutant check with 27 of 30
  (run r16).

* Release 1.3 is not a drop-in for release 1.1's clock tree (section
  11.2). It was signed off with the release bars from a clean clone beside
  releases 1.1 and 1.2 (run r21, commit 4bd8820). That run stopped in
  release 1.3's hand-off, whose last steps ran in the same clone at commit
  fe2f29c, so no single run of one commit went from start to end.
* The proofs of release 1.3's two delay lines run at narrowed data
  widths.

9. Changes in release 1.1
=========================

9.1 Registers
-------------

Release 1.1 adds two read-only registers to the top, ``UNWRAP`` (0x06) and
``SLIPS`` (0x07). They count the windows in which the unwrap stepped its
quadrant up or down and those whose step marks a possible cycle slip. The
revision byte of ``ID`` becomes 0x02 (0x4350_5202). doc/interface.rst gives
their contents, latency and reset behaviour (sections 3.2 and 3.4). Both
addresses read 0 in release 1.0 and now read counts, and writes to them are
still ignored. The ports, pins, IDCODE and every other register are
unchanged, and so is the partition.

9.2 Layout and scan
-------------------

The change order runs on the routed top of release 1.0. It adds the
monitor's 59 registers, directly as SDFHx1 scan flops, and 376 logic cells,
removes 106 cells of the old read multiplexer, places the new cells between
their neighbours without moving any cell of release 1.0, and routes the
touched nets again. The sign-off's frozen check compares the result with
release 1.0's top. Pins, outline, placement and clock tree hold, apart from
the 106 removed cells and the 59 new sinks of the ``clk`` tree. Its figures
are given below against the goals of the change order (run r12).

=================== =================== =============
Figure              Release 1.1         Goal, at most
=================== =================== =============
cells added         435                 520
cells removed       106                 128
cells moved         0                   0
cells resized       0                   0
nets rerouted       863                 1,110
=================== =================== =============

The new registers join top chain 32 ahead of
``u_estimator.u_adder_tree.lower_q[59]``, so chain 32 grows from 900 to 959
flops and is now the longest chain. A load takes 959 shift cycles (19.18 us
at 50 MHz). Each new flop adds one QN stage, so chain 32 now returns the
complement of the bit shifted in. Chains 33 to 37 keep 901, 900, 901, 77 and
74 flops.

9.3 Timing
----------

The timing figures of the two releases are given below, worst over the
three modes (runs r11 and r12, and the own checks of r13).

================================ ============== ==============
Figure                           Release 1.0    Release 1.1
================================ ============== ==============
setup slack, SS                  +68.9 ps       +68.9 ps
hold slack, FF                   +5.9 ps        +6.0 ps
timed endpoints                  26,651         27,005
exceptions                       17             17
excepted endpoints               2,392          2,496
flat setup slack, SS, func       +45.5 ps       +45.5 ps
flat hold slack, FF, func        +5.9 ps        +6.0 ps
skew across the hierarchy, SS    27.6 ps        39.5 ps
skew across the hierarchy, FF    23.4 ps        23.4 ps
================================ ============== ==============

The flat and skew figures come from ``make hierarchy-checks`` and ``make
eco-own-checks``. The skew at SS rises because ``cfg_enable_q[2]`` hangs on
``clknet_leaf_25_clk``, which the change order gave 12 of the monitor's
registers, and is now the latest port register at 435.6 ps against 423.2 ps
before. The limit is 100 ps.

The exceptions are those of section 7. The 104 more excepted endpoints equal
two for each of the 52 monitor registers that ``rst_n`` clears, which the
bound on ``rst_n`` and its hold false path reach in ``shift`` through the
reset bypass. They were not listed one by one.

The slack of the paths near the change is given below, flat across the
hierarchy with the sign-off's parasitics (``make eco-report``, run r12).

========================== ====================================== ================== ==================
Paths                      Endpoints                              Setup at SS (ps)   Hold at FF (ps)
                                                                  1.0 / 1.1          1.0 / 1.1
========================== ====================================== ================== ==================
unwrap                     ``u_estimator.u_unwrap`` quadrant and  383.2 / 330.8      23.3 / 23.3
                           last index
read multiplexer           ``u_regfile.hold_q``                   516.4 / 323.1      25.9 / 26.3
register port read         ``u_regport.rp_rdata_q``, ``rp_rdata`` 855.8 / 845.7      38.6 / 38.6
monitor                    ``u_regfile.u_monitor``                none / 215.7       none / 33.5
========================== ====================================== ================== ==================

The unwrap loses 52.4 ps to the added load and wire on its output registers
and still closes in one cycle. The estimate loop stays at 9 cycles, because
the monitor lies outside it.

9.4 Power and IR drop
---------------------

The power and the top's worst static drop of the two releases are given
below (runs r11 and r12). Both come from the power-virus run of each
release's testbench (``test=workload,seed=1``).

================================ ============== ============== ===============================
Figure                           Release 1.0    Release 1.1    Worst point in release 1.1
================================ ============== ============== ===============================
block power                      190.26 mW      190.17 mW      \
top, VDD                         1.115%         1.106%         estimator window (277.9, 27.0)
center region, VDD               1.115%         1.106%         the same point
top, VSS                         1.002%         1.000%         ``clkbuf_0_clk_partitions``
center region, VSS               0.978%         0.972%         ``clkbuf_3_9__f_clk``
================================ ============== ============== ===============================

The testbench of release 1.1 reads the counts at the end of the run, which
takes 6,864 cycles against 6,698, so its average power is 0.1 mW lower
although the top has more cells, and the drop falls with it. The top's limit
is 1.8%. The partition's drop is unchanged, so the sum on VDD is 1.64%, or
2.06% at 1.25 times power-virus power, against the specification's 3%.

9.5 Hand-off constraints and views
----------------------------------

The kit's clock gate has three arcs from CLK to GCLK: two conditional ones
for the falling edge, under ENA + !ENA SE and under !ENA !SE, and one
unconditional arc, the only one for the rising edge. OpenSTA drops an
unconditional arc where a conditional arc on the same pins evaluates to 1.
With ``scan_en`` holding SE at 1 in ``shift``, no rising edge passed the
partition's clock gate, and the registers behind it went untimed in the
hand-off shift files of release 1.0. The sign-off times them. In release 1.1
``handoff/write_sdc.tcl`` states that SE pin as 0 in the shift files, with a
comment, and checks that a rising edge reaches GCLK. The partition's shift
files time the endpoints given below.

============================== ============== ==============
Endpoints, partition shift     Release 1.0    Release 1.1
============================== ============== ==============
timed                          2,679          5,651
unconstrained                  2,806          0
============================== ============== ==============

``make handoff-sdc-check`` now also compares the timed endpoint checks of
every file with the sign-off's own records, and the unconstrained count. On
the layouts of release 1.0 every file times the endpoints that the sign-off
timed, in every mode and corner at both levels, as the next table gives.
Every endpoint's slack lies within 0.018 ps of the sign-off's, and the 36
worst figures within 0.001 ps (run r12).

============== ======= ============== ==============
Level          Mode    Setup          Hold
============== ======= ============== ==============
slioch_cpr     func    8,893          8,855
slioch_cpr     shift   8,891          8,854
slioch_cpr     mbist   8,867          8,830
cpr_subcarrier func    5,651          5,651
cpr_subcarrier shift   5,651          5,651
cpr_subcarrier mbist   5,520          5,520
============== ======= ============== ==============

The partition's Liberty views in ``lib/`` are written from the sign-off's
parasitics, one corner a session. The flow's views, which the top's layout
and sign-off read, come from the router's extraction, and the same script
on that extraction reproduces them byte for byte. The largest difference of
the handed-off views from the ones that the top's sign-off read is given
below for each kind of table (handed off minus read).

======= ============ ================ ============== ==============
Corner  Delay        Setup and hold   Pulse and      Transition
                                      period
======= ============ ================ ============== ==============
SS      -4.94 ps     +3.62 ps         -4.87 ps       +0.74 ps
TT      -3.21 ps     +2.53 ps         -3.02 ps       +0.78 ps
FF      -2.13 ps     +1.92 ps         -2.78 ps       +0.80 ps
======= ============ ================ ============== ==============

The largest delay difference is the early arc from ``clk`` to
``tx_data[42]``, and the largest constraint difference the setup of
``rx_data[62]``. Timed with the handed-off views, the top's figures change
only at FF setup in ``func`` and ``mbist``, 416.748 ps against 415.691 ps.
The top's sign-off keeps reading the flow's views.

10. The 1.1 GHz grade (release 1.2)
===================================

Release 1.2 adds a 1.1 GHz grade of release 1.1. Its function, registers and
ID (0x4350_5202) are release 1.1's, and it is implemented again from
synthesis with ``clk`` at 0.909 ns (doc/specification.rst, section 12). The
grade drops in for release 1.1 in outline, pins, layers and bumps, and
``make grade-dropin`` compares the grade's partition LEF and DEF and top DEF
with release 1.1's: the die and partition outlines, all 294 partition pins
and 1,204 top pins by name, layer, shape and place, the two SRAMs, the eight
partitions' places and orientations, and the 396 bump feed points. The check
passes (run r16), and it fails on a copy with one top pin moved by a track
and one partition pin moved to another layer.

``make handoff-1100`` writes the grade's views into ``build/handoff_1100``,
laid out as section 1 gives, with its own ``MANIFEST``, and ``make
handoff-sdc-check-1100`` checks its constraint files against the grade's
sign-off runs. The grade's top signed off on the partition views that the
hand-off ships, written from the partition's sign-off extraction.

10.1 What differs for integration
---------------------------------

The grades differ in the figures below, all from the sign-off runs of
release 1.1 (runs r14 and r17) and of the grade (run r16). Everything else
in sections 2 to 9 holds for both.

=================================== ======================= =======================
Figure                              1.0 GHz (release 1.1)   1.1 GHz (release 1.2)
=================================== ======================= =======================
``clk`` period                      1.000 ns                0.909 ns
symbols                             32.0 Gsymbol/s          35.2 Gsymbol/s
line rate at full rate              2.0 GBd                 2.2 GBd
deskew range (``DESKEW`` 0 to 40)   0 to 40.0 ns            0 to 36.4 ns
register read, clk cycles (L)       7                       7 or 8
power, power-virus workload         190.17 mW               209.85 mW
partition power (of the above)      8 x 21.99 mW            8 x 24.15 mW
worst IR drop, top VDD / VSS        1.106% / 1.000%         1.177% / 1.130%
worst IR drop, partition VDD / VSS  0.538% / 0.378%         0.590% / 0.500%
setup slack at SS, top              +68.9 ps                +70.2 ps
hold slack at FF, top               +6.0 ps                 +4.4 ps
=================================== ======================= =======================

The deskew line holds 40 cycles in both grades, so the delay it cancels in
ns is shorter at 1.1 GHz. A subcarrier 38 ns late is within range at 1.0 GHz
(38 cycles) but not at 1.1 GHz (41.8 cycles, stored as 40), and the chip's
dispersion budget must be checked against the grade's range. A subcarrier of
2.2 GBd at full rate needs the 1.1 GHz grade.

The memory BIST takes the same 660 ``clk`` cycles in both grades (section
6.3), which is 600 ns at 0.909 ns. The grade's test view
(``build/handoff_1100/test/test_view.rst``) gives the wait at 1 GHz, because
its netlist runs were made with ``clk`` at 1 ns. That wait, 660 ns or 33
``tck`` cycles at 50 MHz in step 4, is longer than the grade needs and is
safe to keep. A tester that shortens it must still wait at least 660 ``clk``
periods of the grade, rounded up to whole ``tck`` cycles (30 at 50 MHz),
and then 36 ``tck`` edges to Capture-DR as in section 6.3.

10.2 Clock insertion delay
--------------------------

The grade is not a drop-in for the clock tree. Its insertion delay from the
``clk`` pin to the mean arrival at its registers is 45.5 ps longer at SS than
release 1.1's, and the chip's tree must be balanced to the grade's own
figures at each corner. The figures below are the sign-off's mean arrivals
(``clock_arrival_*``, the same in every mode) of release 1.1's top (run r17)
and of the grade's top (run r16).

=========== ======== ============ ============ ============
Clock       Corner   1.0 GHz      1.1 GHz      Difference
=========== ======== ============ ============ ============
``clk``     SS       421.1 ps     466.6 ps     +45.5 ps
``clk``     TT       304.4 ps     337.9 ps     +33.5 ps
``clk``     FF       236.3 ps     262.4 ps     +26.1 ps
``rp_clk``  SS       243.4 ps     245.0 ps     +1.6 ps
``rp_clk``  TT       180.5 ps     182.5 ps     +2.0 ps
``rp_clk``  FF       146.6 ps     148.9 ps     +2.3 ps
``tck``     SS       267.1 ps     253.9 ps     -13.2 ps
``tck``     TT       200.6 ps     189.1 ps     -11.5 ps
``tck``     FF       165.2 ps     154.7 ps     -10.5 ps
=========== ======== ============ ============ ============

Release 1.1's figures lie within 1 ps of release 1.0's in section 3, since
the change order added 59 sinks to existing leaves. Inside the block the top
starts each partition's ``clk`` pin early by the partition's own insertion
delay, 173.5 ps at SS, 127.4 ps at TT and 101.1 ps at FF in the grade,
against 171.5 ps, 125.6 ps and 99.7 ps in release 1.1 (sign-off mean
arrivals). A chip tree left at release 1.1's figures would bring the symbols
45.5 ps late against the block's registers at SS, beyond the 400 ps input
budget, and take 26.1 ps from the FEC decoder's hold margin at FF. The
hand-off's Liberty views and self-contained constraints of each grade
contain its own insertion delay, so a chip analysis with the grade's views
checks the balance.

11. Release 1.3
===============

Release 1.3 replaces release 1.1 in the same chip with less power. Its
function, register map, ID register (0x4350_5202), port timing and test
procedures are release 1.1's, and its outline, pins, layers, partition and
SRAM places and bumps are release 1.1's exactly (``make lp-dropin``). The
views are in ``build/handoff_lp`` with their own MANIFEST, written by ``make
handoff-lp``; release 1.1's hand-off is unchanged. The figures are the
release's sign-off runs (runs r19 to r21, the same layouts) against
release 1.1's (runs r14, r17 and r21).

11.1 What changes for integration
---------------------------------

=================================== ======================= =======================
Figure                              Release 1.1             Release 1.3
=================================== ======================= =======================
power, power-virus workload         190.17 mW               178.40 mW
one partition (of the above)        21.9 mW counted, 22.00  20.834 mW
                                    mW measured
top's own cells                     14.97 mW                11.727 mW
worst IR drop, top VDD / VSS        1.106% / 1.000%         1.016% / 0.884%
worst IR drop, partition VDD / VSS  0.538% / 0.378%         0.537% / 0.419%
setup slack at SS, top              +68.9 ps                +51.3 ps
hold slack at FF, top               +6.0 ps                 +2.6 ps
mean ``clk`` arrival, SS            421.1 ps                436.8 ps
mean ``clk`` arrival, TT            304.4 ps                317.1 ps
mean ``clk`` arrival, FF            236.3 ps                247.2 ps
=================================== ======================= =======================

In the test modes the block draws 12.349 mW in ``shift`` and 126.847 mW
in ``mbist`` at the typical corner, against 12.865 mW and 135.537 mW for
release 1.1's final netlists by the same method (section 5.1; run r21,
specification section 13.5). The scan chains keep their ports and
count, 4 in each partition and 38 at the top. Their order follows the new
placement, and ``build/handoff_lp/test`` gives it. A chain now holds RVT scan
flops, so shift timing at 50 MHz has more slack than it needs. The March C-
procedure of section 6.3 is unchanged and passes on the release's final
netlists (``make lp-own-checks``). The hand-off constraints hold release
1.1's exceptions; in ``shift`` the bound on ``rst_n`` now reaches 1,920
endpoints, the rows of the estimate window among them, against 649
(specification section 13.5).

11.2 Clock insertion delay
--------------------------

Release 1.3 is not a drop-in for release 1.1's clock tree. The mean
``clk`` arrival at the top's registers is 15.7 ps later at SS, 12.7 ps at TT
and 10.9 ps at FF, beyond the 5 ps that the drop-in allows. The miss is an
open item of the release's sign-off, so the drop-in check reports the three
arrivals as listed and fails on any other difference, and
``build/handoff_lp/dropin.rst`` says so with the check's items. The chip's
tree must be balanced to release 1.3's figures above. A tree left at release
1.1's would bring ``rx_data`` 15.7 ps late against the block's registers at
SS and take 10.9 ps from the FEC decoder's hold margin at FF. The
hand-off's Liberty views and self-contained constraints contain the
release's own insertion delay, so a chip analysis with them checks the
balance.

12. Release 1.4
===============

Release 1.4 is release 1.3 with islands of spare cells in both levels, for a
later change of function in metal alone. The islands were added by a change
order on release 1.3's routed layouts, so release 1.3's placement, clock
tree, pins and bumps stay as they were. The revision byte of ``ID`` and the
version field of the IDCODE (bits 31:28) now come from pairs of kept tie
cells, so that such a change can also set them. The release's function,
register map, ID register (0x4350_5202), port timing, constraints and test
procedures are release 1.3's. The views are in ``build/handoff_spare`` with
their own MANIFEST, written by ``make handoff-spare`` and laid out as
section 1 gives, and ``make handoff-sdc-check-spare`` checks the constraint
files against the release's sign-off runs. The partition's views were
written from its sign-off extraction, and the top signed off on them. The
view report (``lib/cpr_subcarrier_views.rst``) compares them with release
1.3's flow views, on which the change order timed the top. Release 1.3's
hand-off is unchanged.

The hand-off adds three files at the top of its folder: the spare lists of
the partition and the top (``cpr_subcarrier_spare_list.csv``,
``slioch_cpr_spare_list.csv``) and the report of the drop-in check against
release 1.3 (``dropin.txt``).

12.1 Spare list
---------------

Each island holds two scan flops (SDFHx1), two inverters, two NAND2, two
NOR2, an AOI22, an OAI21, an XOR2, a BUFx4 and a TIEHI and TIELO pair that
holds every input of the island. A spare flop's clock, data, scan input and
scan enable are tied low, so it adds no clock sink and is on no scan chain.
Each spare list has one row for every spare cell of its level, with the
columns below.

=========================== ==================================================
Column                      Contents
=========================== ==================================================
``instance``                instance name in its level, ``spare<NN>_<role>``
``cell``                    cell name, all of them RVT
``x_um``, ``y_um``          place of the cell in its level, as the final DEF
                            gives it (um)
``orientation``             orientation of the cell
``island``                  island of the cell, ``island<NN>``
``<clock>_leaf_net``        nearest ungated leaf net of the clock
``<clock>_leaf_um``         Manhattan distance from the island's centre to
                            the nearest register on that net (um)
``<clock>_leaf_edge``       edge of the clock that the registers on that net
                            see, ``rise`` or ``fall``
=========================== ==================================================

The clock columns repeat for ``clk`` in the partition and for ``clk``,
``rp_clk`` and ``tck`` at the top. Only nets that come from the clock port
without a clock gate are listed. The nets that drive a partition's ``clk``
pin are left out because they run early by the partition's insertion delay,
and so are the gated word clocks of the delay lines. The listed net is a
starting point. A change that uses a spare flop must connect its clock to a
leaf of the clock and clock gate that the changed logic needs, chosen by
name.

12.2 Drop-in against release 1.3
--------------------------------

``dropin.txt`` is the report of ``make spare-dropin``. It compares the
release's partition LEF and DEF, top DEF and bump map with release 1.3's in
the items of section 10 (outlines, pins by name, layer, shape and place,
SRAM and partition places, and bump feed points). It also compares the mean
``clk`` arrival at the top's registers at each corner, from the top's
sign-off report, with release 1.3's figures in section 11.1, with 5 ps
allowed. Every item is a line that starts with PASS or FAIL, and no miss is
listed as an open item, so the last line passes only where every item
agrees. Where it does, release 1.4 drops in for release 1.3 in the chip
with the same clock tree balance.

13. Release 1.5
===============

Release 1.5 is release 1.4 with a sticky slip flag in ``STATUS[2]``
(``SLIP_SEEN``), ``ID`` revision 0x03 and IDCODE version 2, made from spare
cells and metal alone on release 1.4's routed top (specification section
15). The partition is release 1.4's, unchanged. Every cell of release 1.4's
top keeps its master, name and place, so the chip keeps release 1.4's base
masks, and the outline, pins, layers, partition and SRAM places and bumps
are release 1.4's. The flag's rules and the outcomes where it meets an
access or a reset are in the interface document, sections 3.3 and 3.5. Port
timing, constraints and the memory BIST procedure are release 1.4's, and no
timing exception is added.

Release 1.5's top is not signed off. Its whole sign-off passes every check
but two goals of the ``[frozen]`` check, which counts the three tie cells
whose revision nets move as cells added and removed, though no cell of
release 1.4 changed (release notes, section 9.7). The hand-off's MANIFEST
gives the verdict of the run that it copies.

The views are in ``build/handoff_metal`` with their own MANIFEST, written
by ``make handoff-metal`` and laid out as section 1 gives, and ``make
handoff-sdc-check-metal`` checks the constraint files against the release's
sign-off runs. The partition's views are release 1.4's. Release 1.4's
hand-off is unchanged. The hand-off adds four files at the top of its
folder: the spare lists of the partition (release 1.4's) and of the top
(``cpr_subcarrier_spare_list.csv``, ``slioch_cpr_spare_list.csv``), the
mask layers that changed (``mask_layers.txt``) and the report of the
drop-in check against release 1.4 (``dropin.txt``).

13.1 What changes for integration
---------------------------------

The items that differ from release 1.4 are listed below.

=================================== ======================= ==========================================
Item                                Release 1.4             Release 1.5
=================================== ======================= ==========================================
``ID``                              0x4350_5202             0x4350_5203
IDCODE                              0x1000_1001             0x2000_1001
``STATUS[2]``                       reads 0                 ``SLIP_SEEN``, cleared by writing 1
spare cells used at the top         none                    10, in island01 and island31
unscanned flop in use               none                    ``spare31_dff0`` (the slip flag)
=================================== ======================= ==========================================

Release 1.5 needs new masks for M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6
and M7 alone, and keeps release 1.4's masks of M1, V7, M8, V8, M9, V9 and
every base layer. ``mask_layers.txt`` is the list of ``make metal-masks``,
which compares release 1.4's and release 1.5's top GDS cell by cell. It
gives one row per mask with its class, ``changed`` or ``kept``, and its GDS
layers, and it is written only where no base cell or layer differs. The partition's GDS is
release 1.4's, so in the chip's GDS only the top cell changes.

The test view (``build/handoff_metal/test/test_view.rst``) carries the
IDCODE 0x2000_1001 and names ``spare31_dff0`` as an unscanned flop with its
clock. Its scan enable and scan input are tied low, so no pattern loads or
unloads it, and it takes its data input at every ``clk`` edge in shift as
well. The chains keep release 1.4's ports, lengths and order. A pattern
generator must treat the flag as a non-scan register whose value is known
only after ``rst_n``.

The top's spare list has a ``used`` column after ``island``, ``yes`` for
each cell that release 1.5 uses and ``no`` for every other cell. The
islands with a used cell are left out of the distance check, and the list
is written only where the islands that keep all their cells still meet the
distances of specification section 14.1.

13.2 Drop-in against release 1.4
--------------------------------

``dropin.txt`` is the report of ``make metal-dropin``. It compares the
release's partition LEF and DEF, top DEF and bump map with release 1.4's in
the items of section 12.2. It also compares the mean ``clk`` arrival at the
top's registers at each corner, from the top's sign-off report, with
release 1.4's 437.0 ps at SS, 317.2 ps at TT and 247.3 ps at FF, with 5 ps
allowed. The leaf that clocks the monitor's event registers
(``clknet_leaf_107_clk``) gains the flag as one more sink. Where every item
passes, release 1.5 drops in for release 1.4 in the chip with the same
clock tree balance. In run r27 every item passed, with mean ``clk``
arrivals of 436.97, 317.26 and 247.27 ps at SS, TT and FF, within 0.02 ps
of release 1.4's.

14. Release 1.6
===============

Release 1.6 is release 1.5 with three faults of the top's RTL mended by a
change order on release 1.5's routed top (specification section 16, release
notes section 1). The partition is release 1.4's, unchanged. The outline,
pins, layers, partition and SRAM places, bumps, port timing, constraints,
``ID``, IDCODE and scan chains are release 1.5's, and no timing exception
is added. The change order adds 89 cells and removes 83 at the top, so the
top's base layers change as well as its metal; the partition's GDS is
release 1.4's. Release 1.6's top gives SIGNOFF PASS with the release bars
(run r30).

The views are in ``build/handoff_fix`` with their own MANIFEST, written by
``make handoff-fix`` and laid out as section 1 gives, and ``make
handoff-sdc-check-fix`` checks the constraint files against the release's
sign-off runs. The hand-off adds three files at the top of its folder: the
spare lists of the partition (release 1.4's) and of the top, where the slip
flag's ten cells are marked used as in release 1.5, and the report of the
drop-in check against release 1.5 (``dropin.txt``), which compares the
items of section 13.2 with release 1.5's layout and its mean ``clk``
arrivals of 436.97, 317.26 and 247.27 ps at SS, TT and FF.

14.1 What changes for integration
---------------------------------

=========================================== ============================== ==============================
Item                                        Release 1.5                    Release 1.6
=========================================== ============================== ==============================
BIST start first sampled at edge 0 of the   runs while the partitions are  dropped; from edge 1 a start
``rst_n`` release                           in reset, and fault-free SRAMs runs and passes
                                            read as failing
words driven in cycles E + 657 and E + 658  leave with ``tx_valid`` 0      leave valid
of a BIST run
edge at which the partitions leave a run    E + 660                        E + 658, as busy falls
partitions' parameters                      their defaults                 the top's ``N_ANGLES`` and
                                                                           ``DIST_W`` (built at 20 alone)
=========================================== ============================== ==============================

The memory BIST procedure of section 6.4 and its cycle counts are
unchanged. The test view counts 654 cycles with the BIST active at the
partitions' pins, two fewer than release 1.5's 656, and the same figures of
the operations and done.
