.. ===========================================================================
.. r12_eco.rst : unwrap monitor ECO on the routed top, release 1.1
.. ===========================================================================

==================================================
r12: unwrap monitor ECO on the routed top
==================================================

Release 1.1 adds the ``UNWRAP`` and ``SLIPS`` registers (doc/interface.rst,
section 3.4) to the top as an ECO on the routed top of release 1.0. The
frozen sources stay as they are. ``eco/rtl.patch`` adds
``rtl/cpr_unwrap_monitor.v`` (instance ``u_regfile.u_monitor``) and maps it at
0x06 and 0x07, and ``eco/model.patch`` and ``eco/tb.patch`` extend the
reference model and the testbench. The partition is release 1.0's. The run
covers commits b82fa2f to bf13e01 and the working tree after them. The make
targets of ``eco/eco.mk`` ran in the order below.

.. code-block:: text

   make eco-src        copies rtl, tb, model, tests, constraints and design.json
                       to build/eco/src and applies the three patches
   make eco-synth      synthesis of the patched top
   make eco-patch      patch estimate, flow/eco/eco_patch.py
   make eco-route      change order on build/slioch_cpr/final.odb, flow/eco/eco.tcl
   make eco-final      fill, scan record, DEF, netlist, extraction, GDS
   make eco-views      LEF and Liberty per corner
   make eco-config     signoff/slioch_cpr_eco.toml from signoff/slioch_cpr.toml
                       and eco/frozen.toml
   make eco-function   lock, design, bench, mutants, coverage of the patched sources
   make eco-signoff    whole sign-off run into build/signoff/slioch_cpr_eco
   make eco-report     path slack and IR before and after

1. Change order
===============

The patched top synthesizes to 9,988 cells and 3,826 flip-flops, against
9,724 and 3,767 in release 1.0, with 1.8% SLVT. The monitor holds 59
flip-flops: the last valid estimate (7), the first-window flag, three event
registers and three 16-bit counters.

``flow/eco/eco_patch.py`` pairs the registers of the new netlist by name with
those of release 1.0's routed netlist. It finds the new registers and the
endpoints whose cones read them, which are the 32 ``hold_q`` bits of
``u_regfile``'s read multiplexer and the 59 new registers, 91 changed
endpoints in all. It copies those cones (376 logic cells, named
``eco_<number>``) and sweeps the routed cells that then drive nothing. Cells
that the RTL instantiates keep their routed copies. Its estimate, written
before the change order ran, is given below.

.. code-block:: text

   new registers                59
   changed endpoints            91
   copied logic cells           376
   cells added                  435
   cells swept                  106
   nets rerouted                926

The change order opens release 1.0's ``build/slioch_cpr/final.odb`` and
removes the fill. It creates the cells, the new registers directly as SDFHx1
scan flops, and places each at the mean of its neighbours. Each new register
joins the nearest ``clk`` leaf with at most 24 sinks, so ten leaves now drive
14 to 24 sinks. The 59 registers are stitched into top chain 32 ahead of the
nearest scan flop. Every start cell is locked while the new cells are
legalized, and the wires of the touched nets are removed and routed again
incrementally.

.. code-block:: text

   eco: 376 logic cells and 59 registers added
   eco: 106 cells of the old cones swept
   eco: 59 registers stitched ahead of u_estimator.u_adder_tree.lower_q\[59\]$_DFF_P_
   eco: new cells legalized, largest move 14.50 um
   eco: 706 nets to route
   eco: 0 violations after detailed routing

The cells swept are 100 numbered gates and 6 buffers of the old read
multiplexer. The core's utilization, the partitions counted, is 76%, and
the routing took 3 s. The last stage fills, traces the chains into
``scan_chains.txt`` (chain 32 from 900 to 959 flops, chains 33 to 35 at 901,
900 and 901, chain 36 on ``rp_clk`` at 77 and chain 37 on ``tck`` at 74) and
writes the DEF, netlist and extraction. The GDS comes from the flow's merge.

The sign-off configuration ``signoff/slioch_cpr_eco.toml`` is written by
``eco/eco_config.py``. It differs from the top's configuration of release 1.0
only in the design file and layout paths, and adds ``eco/frozen.toml``. The
frozen table starts from ``build/slioch_cpr/final.def`` and keeps pins,
outline, placement and clock tree, except the 106 removed cells and
``u_regfile.u_monitor.*``. The goals are the patch estimate with a fifth more
for repair, and no start cell may move or be resized.

2. Failures on the way
======================

The first change order counted in the same cycle in which it compared the
step. The flow's report then gave -125.5 ps of setup slack at SS, from
``u_regfile.u_monitor.last_q[0]`` to ``slip_q[15]`` through the subtraction,
the slip compare and the 16-bit increment, some 20 cells. The monitor now
classifies the step into three event registers in one cycle and counts in
the next. That costs 3 flip-flops, and the flow's report then gave +48.1 ps
with the same worst path as release 1.0.

The first whole sign-off of the ECO'd top failed on the parasitics and
stopped in power and IR.

.. code-block:: text

   fail SS: 123 of 27365 loaded nets have no or partial parasitics (unrouted or open?):
            clknet_leaf_135_clk, clknet_leaf_17_clk, clknet_leaf_19_clk, ... and 118 more
   error run: the parasitics do not fit the layout
            (net u_regfile.u_monitor.down_q\[14\]$_SDFFE_PP0P_ not found)

The change order created the new registers with bare brackets in their
names, while the database stores them escaped when it reads a netlist. The
names are now escaped (``db_name`` in ``flow/eco/eco.tcl``). Parasitics,
power and IR then passed, and the worst hold slack at FF rose from +3.4 ps to
+6.0 ps, because the nets of the new scan segment were now annotated.

The frozen check cannot read the router's database.

.. code-block:: text

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Its start is therefore release 1.0's DEF.

After a fresh checkout every source file is newer than the build, so the
date-based GDS rule merged the partition's GDS again. The merge writes its
time into the GDS, so the digest no longer matched the partition's sign-off
run, and that run was repeated. It gave SIGNOFF PASS with 29 checks passed
and the figures of r11.

The first testbench of the ECO expected a read to see a count one edge after
its window, and failed its test of a read at the increment edge.

.. code-block:: text

   BENCH FAIL: 1 errors in test regport,monitor, ... 0 sampling cycles fit every read
   around the count increments, expected 1

The testbench now follows the two-edge latency of doc/interface.rst, section
3.4.

The first whole run also failed the design check, because the design file of
the patched copy led the specification into the copy, which holds no
``doc/``.

.. code-block:: text

   fail files: 1 named files do not exist: build/eco/src/doc/specification.rst

The design file now keeps ``doc/specification.rst``. The same run failed the
record check, since ``runs/signoff.csv`` held no row for the ECO
configuration.

3. Sign-off of the ECO'd top
============================

The last whole run at ``build/signoff/slioch_cpr_eco`` gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS slioch_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults

It gave the figures below.
The frozen, equivalence, rtl, structure, crossings, slack, electrical,
clocks, routing, grid, lvs, drc, parasitics, power and IR checks passed. The
frozen figures are given against the goals and the patch estimate.

=================== ============== ============== ==============
Figure              Estimate       Frozen check   Goal, at most
=================== ============== ============== ==============
cells added         435            435            520
cells removed       106            106            128
cells moved         \              0              0
cells resized       \              0              0
nets rerouted       926            863            1,110
=================== ============== ============== ==============

Pins, outline, placement and clock tree hold, except the 106 removed cells
and the 59 added clock sinks. The main figures are given below against
release 1.0's top (r11).

================================ ============== ==============
Figure                           Release 1.0    ECO'd top
================================ ============== ==============
setup slack, SS, func            +68.9 ps       +68.9 ps
hold slack, FF                   +5.9 ps        +6.0 ps
timed endpoints                  26,651         27,005
exceptions                       17             17
excepted endpoints               2,392          2,496
placed cells                     23,729         24,058
cell area                        3,303 um2      3,348 um2
power, power-virus workload      190.26 mW      190.17 mW
router violations, DRC findings  0, 0           0, 0
================================ ============== ==============

The function checks ran on the patched sources (``make eco-function``). Lock,
design and the bench's 12 runs passed. The mutant check caught 27 of 30 and
20 of 20 control mutants. Two mutants fell in the monitor and both were
caught, and the three survivors are release 1.0's, proved by ``make
check-mutant-proof``. Coverage reached 462 of 462 lines and 232 of 232
branches.

Every bench run checks the counts at its end against the bench's own
estimator model. Run ``test=regport,monitor,seed=5`` writes 0x06 and 0x07
(ignored) and then tests the first window at index 0, every step from -10 to
+9 across both thresholds, a read at the increment edge, jumps of 45 degrees
+ i x pi/64 (i = 0 to 5) from six start indices, a noisy ramp over seven
quadrants, and ``rp_rst_n`` alone and then ``rst_n`` alone in mid-count, each
followed by an access in the first cycle after the reset. The jumps that the
unwrap resolves the wrong way are counted in ``SLIPS``. The mbist runs move
the laser from index 5 to 17 during a BIST run, which gives one step down and
one slip after it (``PHASE`` 0x8000_0071). Run ``model_case`` compares the
counts with the reference model's ``monitor.hex`` (0x000C0003 and 1 for
``phase_noise``). The reference model now counts steps and slips, and also
unwraps the four windows that end at aligned times 0 to 3, which the block
processes and release 1.0's model skipped. The cases of release 1.0
regenerate byte for byte.

``make eco-check-wrap`` counts the monitor alone past 0xFFFF, where each
counter wraps, and passes 33 comparisons. ``make eco-check-wrap-bad`` fails
on a copy with saturating counters, as it must, with 19 comparisons
differing.

4. Before and after
===================

The slack of the paths near the change is given below, flat across the
hierarchy on the sign-off's parasitics (``make eco-report``).

=================== ============================ ============= ============= ============ ============
Paths               Endpoints                    Setup SS 1.0  Setup SS ECO  Hold FF 1.0  Hold FF ECO
=================== ============================ ============= ============= ============ ============
unwrap              ``u_unwrap`` quadrant,       383.2 ps      330.8 ps      23.3 ps      23.3 ps
                    last index
read multiplexer    ``u_regfile.hold_q``         516.4 ps      323.1 ps      25.9 ps      26.3 ps
register port read  ``rp_rdata_q``, ``rp_rdata`` 855.8 ps      845.7 ps      38.6 ps      38.6 ps
monitor             ``u_regfile.u_monitor``      \             215.7 ps      \            33.5 ps
=================== ============================ ============= ============= ============ ============

The unwrap's slack falls by 52.4 ps, from the added load and wire on the
estimate registers, and it still closes in one cycle. The estimate loop stays
at 9 cycles, because the monitor lies outside it. The worst monitor path runs
to ``slip_q[15]``.

The power and the worst drop per rail over the top and the center region are
given below, from the power-virus run ``test=workload,seed=1`` of each
release's testbench. The ECO's testbench reads the counts at the end, so its
run takes 6,864 cycles against 6,698 and the average power falls by 0.1 mW.

=================== ============== ============== ==================================
Figure              Release 1.0    ECO'd top      Worst point
=================== ============== ============== ==================================
power               190.26 mW      190.17 mW      \
VDD, top            1.115%         1.106%         window, (277.9, 27.0) um
VDD, center region  1.115%         1.106%         the same point
VSS, top            1.002%         1.000%         ``clkbuf_0_clk_partitions``
VSS, center region  0.978%         0.972%         ``clkbuf_3_9__f_clk``
=================== ============== ============== ==================================

The top's limit is 1.8%.

5. Hand-off
===========

``make handoff`` writes release 1.1, the ECO'd top with release 1.0's
partition, and ``make handoff-release`` writes release 1.0's hand-off into
``build/handoff_1.0``. The hand-off work of this run fixed the two findings
of r10, section 5.

The kit's clock gate has three arcs from CLK to GCLK. Two are conditional
and fall only, under ENA + !ENA SE and under !ENA !SE, and the third is
unconditional and the only rising one. OpenSTA drops an unconditional arc
where a conditional arc on the same pins evaluates to 1, so with ``scan_en``
holding SE at 1 in ``shift`` no rising edge passed the partition's clock
gate. The sign-off times these registers, since its copies of the kit's
Liberty carry no such condition. In ``shift`` ``handoff/write_sdc.tcl`` now
states the held input as 0 (``set_case_analysis 0`` on
``u_angle_array.u_clock_gate.u_icg/SE``) with a comment, and checks that a
rising edge reaches GCLK. ``handoff/check_sdc.tcl`` now compares the set of
timed endpoint checks with the sign-off's per-endpoint records and the
unconstrained count. On release 1.0's layouts the partition's shift files
timed 2,679 endpoints and left 2,806 unconstrained before the fix, and time
5,651 with none unconstrained after it. The counts equal the sign-off's in
every mode and corner at both levels (top func 8,893 setup and 8,855 hold,
shift 8,891 and 8,854, mbist 8,867 and 8,830; partition 5,651 in func and
shift, 5,520 in mbist). Every endpoint's slack lies within 0.018 ps of the
sign-off's list, and the 36 worst figures within 0.001 ps.
``make handoff-sdc-check-bad`` plants release 1.0's shift file and a 1.1 ns
clock, and passes only because the check fails on both.

``handoff/timing_view.tcl`` writes the partition's Liberty views from the
sign-off's parasitics, one corner a session. The same script on the router's
parasitics reproduces the flow's view byte for byte. ``handoff/view_diff.py``
reports the largest arc differences against the views that the top's
sign-off read, given below (handed off minus read).

======= ================ ================ ================ ================
Corner  Delay            Setup and hold   Pulse and period Transition
======= ================ ================ ================ ================
SS      -4.94 ps         +3.62 ps         -4.87 ps         +0.74 ps
TT      -3.21 ps         +2.53 ps         -3.02 ps         +0.78 ps
FF      -2.13 ps         +1.92 ps         -2.78 ps         +0.80 ps
======= ================ ================ ================ ================

The largest delay difference is the early arc from ``clk`` to
``tx_data[42]``, and the largest constraint difference the setup of
``rx_data[62]``. Timing the top with the new views moves only the FF setup
slack in func and mbist (416.748 ps against 415.691 ps). The top's sign-off
keeps reading the flow's views.

``tb/cpr_bench_tasks.svh`` now holds the DUT hookup and the register port and
TAP hosts, and the ECO's testbench uses it.

6. CI
=====

From this run CI holds the partition's function checks (lock, design, bench,
mutants, coverage), the lock, design and bench of release 1.0's top
(``make slioch_cpr-bench``), ``eco-config-check``, the ECO configuration's
function checks (``make eco-function``), ``eco-check-wrap`` and its bad twin,
and then the steps as before.

7. Not checked
==============

The project's own checks on the ECO'd top (``make eco-own-checks``: scan
shift, four-state, BIST on the netlist, SLVT share, loop length, flat timing
and skew) and CI's time on a clean clone are recorded in run r13. The check benches
(``checks/*_tb.sv``, ``handoff/mbist_timing_tb.sv``) and the frozen bench of
release 1.0 still hold their own copies of the bench tasks. The hand-off
files were read in OpenSTA 3.1.0 and OpenROAD only, OpenROAD warns STA-1521
on the stated 0, and pulse-width checks through the clock gate were not
compared. The DRC deck ran on 121 of the top's 605 windows. The SRAM has a
typical-only view and no layout, so its timing, power and drop are
estimates.
