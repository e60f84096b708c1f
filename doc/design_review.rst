.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=======================
Slioch-CPR plan review
=======================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and a second time by reading the plan and the
requirements. Each finding below was shown with a failing case. The table gives
the case, its severity, the fix and the test or run that covers it. Bench runs
are named by their plusargs in tb/slioch_cpr_tb.sv, flow runs by their make
target and their record in runs/. Findings S5 to S9 came from a reading of
the signed-off design and its records, and S10 to S12 from a reading of
release 1.0. Findings E1 to E5 came from the review of the plan for the
unwrap monitor of release 1.1, which adds the ``UNWRAP`` and ``SLIPS``
registers. The bench runs of E1 to E5 belong to the ECO's testbench
(``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-bit word fills the SRAM word, so at d = 0 a gap in ``rx_valid`` has no path to the symbol select or to ``tx_valid``.
     - medium
     - A one-bit valid line in flip-flops beside each SRAM on the same pointers. The wrapper has no read register.
     - Bench run ``test=deskew`` (d = 0, 40 and random, random gaps, word-by-word check).
   * - R2
     - A core reset clears the acknowledge one cycle after it rises, so ``rp_clk`` may miss it or see it fall before ``rp_req``.
     - high
     - The acknowledge follows the synchronized request and is never cleared by ``rst_n``. No new request is acknowledged in reset.
     - Bench run ``test=resets`` (``rst_n`` in each cycle of a write and of a read).
   * - R3
     - Every status scan passes Update-DR, which started a run, so polling restarts the run forever.
     - high
     - A start bit in the MBIST data register. Only an update that loads it as 1 starts a run.
     - Bench run ``test=mbist`` (polling until done, exactly one run).
   * - R4
     - Changing ``cfg_deskew`` in traffic repeats, drops and reorders words with ``tx_valid`` high.
     - medium
     - A change of ``cfg_deskew`` or ``cfg_enable`` clears both valid lines of that partition, and the word passing between the lines in that cycle.
     - Bench run ``test=config``.
   * - R5
     - The SRAM's typical-only view derated by 10% is 65 to 95 ps optimistic at SS.
     - medium
     - Derate by the flip-flops' own ratios, 1.45 late at SS and 0.75 early at FF. SRAM figures are marked as estimates.
     - Slow and fast corner timing of the routed partition and top in every mode (runs r06 and r07), SRAM paths on the derated view.
   * - R6
     - Port budgets left no room for 100 ps of skew across the hierarchy.
     - medium
     - Budgets count from each level's mean clock arrival. The top's tree starts each partition's clock early by its own insertion delay. Partition budgets are 0.55 ns on rx and 0.60 ns on tx.
     - ``make hierarchy-checks``: flat timing across the hierarchy and skew at the port registers of both levels, 26.1 ps at SS (run r07).
   * - R7
     - The 5:1 outline did not close with channels of at most 10 um.
     - high
     - The outline is derived from the strip equation with the synthesized areas.
     - ``make slioch_cpr-check`` in CI (5:1, channels at most 10 um), run r03.
   * - R8
     - Region areas left out the scan swap and the center's flip-flops.
     - medium
     - Outlines are sized with every flip-flop counted as SDFHx1.
     - Placed utilization in ``make cpr_subcarrier-check`` and run r03.
   * - R9
     - Angle units overfill a middle third, and the M6 corridors overfill.
     - medium
     - An angle band of about half the height. Buses spread over the whole height of M6, interleaved with the straps.
     - M6 track report of the top floorplan (run r03, 52.8% at the busiest channel) and the top's global-route overflow, 0 (run r07).
   * - R10
     - The SRAMs are the IR hot spot (about 13 W/mm2), and partition and top drops could miss each other.
     - medium
     - Widened M5 straps over each SRAM, the top's M6 straps of both rails across it at 12.96 um pitch, partition supply pins only at those M6 rows.
     - Partition and top IR checks, before and after each fix: partition 0.54% against 0.6%, top 5.47% before and 1.17% after against 1.8% (runs r06 and r07).
   * - S1
     - With ``tck`` stopped, ``trst_n`` cannot clear a synchronously reset TAP, so a start bit that powers up as 1 starts a BIST run in mission mode.
     - high
     - The TAP's state, instruction and start request reset asynchronously from ``trst_n``.
     - Bench run ``test=tap`` (``trst_n`` with ``tck`` stopped, then a core reset: no run starts).
   * - S2
     - The valid lines keep filling during a BIST run, so the last words read from SRAM B leave valid with test patterns after the run.
     - medium
     - The valid bits read from both lines are forced to 0 for the whole run, and the lines are held clear.
     - Bench run ``test=mbist`` (run started and ended in continuous traffic).
   * - S3
     - A core reset clears the register file while the acknowledge is still high, so an acknowledged read returns the cleared value or a mixture.
     - medium
     - Read data is captured in a hold register when the acknowledge rises, not cleared by ``rst_n``, and held until the request falls.
     - Bench run ``test=resets`` (``rst_n`` in each cycle of a read).
   * - S4
     - With levels of +-96 and +-32 a corner point has magnitude 136 and does not fit 8 bits at 46% of carrier phases.
     - medium
     - Nominal levels of +-24 and +-72 (corner magnitude 102), saturation at the equalizer, slicer thresholds at 0 and +-48.
     - Bench run ``test=workload`` (drift through every quadrant) and the model's phase-error run r02.
   * - S5
     - When a partition's enable rises, the word driven in the cycle before the port register changes (s - 1) is the first sampled with the pin at 1, and the clear at edge s + 1 drops it. The interface gave no rule for it, so a partition that kept it (``cfg_enable_last`` stuck at 1) passed every test.
     - low
     - No RTL change. The interface (section 4.3) gives the place and outcome of every word around a change of ``ENABLE`` or ``DESKEW``, and the reference model follows the rule.
     - Bench run ``test=enable_edges``, which catches the mutant in the partition's mutant run (run r05).
   * - S6
     - Two survivors of the mutant check had no verdict: the derotator's bound ``< -128`` moved to ``< -127``, whose proof on the whole top did not end, and the sign bit of the phase delay's tap index, which the two-state simulator drops.
     - low
     - No design change. The derotator is proved equal to the mutant on its own, and the tap index is proved below 512, so the sign bit is never set. A copy with the bit set fails the four-state testbench.
     - ``make check-mutant-proof`` and ``check-mutant-proof-bad`` in CI (k-induction on z3), which also prove the two survivors that had been shown equivalent by reasoning (the deskew read pointer's reset value and the reset synchronizer's ``test_mode`` input), run r05.
   * - S7
     - The timing exceptions were listed only in comments. In ``shift`` the bounds on ``rst_n`` and ``rp_rst_n`` reach 595 and 34 scan flip-flops through the reset bypass, which their reason did not name, and their hold false paths leave those paths without a hold check.
     - low
     - A table of every exception with its endpoints in each mode, reason and cover (specification, section 11.1). The bounds stay as they are, because ``scan_en`` at 1 selects the scan input of each of those flip-flops while shifting and a narrower bound would leave the paths untimed.
     - Exceptions check of the sign-off (counts), endpoint listing in run r10, scan shift check ``make check-scan``.
   * - S8
     - The planned size of about 223,000 placed instances was never corrected, although the largest accepted ``N_ANGLES`` places 142,689 cells.
     - low
     - The specification gives the corrected planned size with its derivation per unit from synthesis and layout (section 9.2). No logic is added.
     - Runs r01 and r08 (synthesis and placed cells of both levels).
   * - S9
     - The IR record gave the partition's SRAM hot spot only with the widened M5 straps, so the fix had no figure before it.
     - low
     - A grid setting builds the partition once with plain straps over the SRAMs. The drop is 0.92% VDD and 0.78% VSS with them, against 0.54% and 0.38% with the widened straps, timing met in both, and it peaks at the SRAMs, not in the angle-unit band.
     - Run r09 (power, ir and slack checks of both grids).
   * - S10
     - In ``shift`` the partition's clock gate (``u_angle_array.u_clock_gate.u_icg``) has its SE pin held at 1 by ``scan_en``, and OpenSTA then drops the gate's only rising arc. The hand-off shift files left 2,972 of the partition's 5,651 endpoints untimed, while their worst figures still matched the sign-off.
     - medium
     - Each shift file states that SE pin as 0, with a comment, and the writer checks that a rising edge reaches GCLK. The check compares the timed endpoints and checks of every file with the sign-off's own records, not only the worst slack.
     - ``make handoff-sdc-check``, 5,651 partition endpoints timed and none unconstrained, and ``make handoff-sdc-check-bad``, which plants release 1.0's shift file (run r12).
   * - S11
     - The partition's hand-off timing views were written from the router's extraction, which holds 10.7% more net capacitance than the sign-off's.
     - low
     - The views are written from the sign-off's parasitics, one corner a session, and the largest arc differences from the views that the top's sign-off read are reported (-4.94 ps delay at SS). The top's sign-off keeps reading the flow's views.
     - ``make handoff-views`` (run r12).
   * - S12
     - The testbench, the check benches and the hand-off BIST bench each held their own copy of the DUT hookup and of the register port and TAP tasks, so a fix to one copy left the others as they were.
     - low
     - ``tb/cpr_bench_tasks.svh`` holds the DUT hookup and the register port and TAP hosts, and the ECO's testbench uses it. The check benches and the frozen bench of release 1.0 keep their own copies, which stays open.
     - The ECO testbench's 12 runs in ``make eco-function`` (run r12).
   * - E1
     - A slip count of only the steps of exactly N/2 angles misses real slips, because the unwrap resolves a jump of more than N/2 angles the wrong way as an ordinary step. From b_last = 5 a jump of +50.6 degrees gives b* = 16 and delta = +11, which the unwrap takes as a step of -9 angles, and nothing counted it.
     - high
     - ``SLIPS`` counts every valid window whose resolved step is at least N/4 angles in either direction.
     - Jumps of 45 degrees + i x pi/64 (i = 0 to 5) from six start indices in bench run ``test=regport,monitor,seed=5``.
   * - E2
     - A second top-sized function step, the ECO configuration's mutants and coverage beside the 1.0 top's, would add 9 to 11 minutes to CI's 15, over its 20-minute aim.
     - medium
     - CI runs the ECO configuration's function checks in place of the 1.0 top's mutants and coverage. The 1.0 top keeps its lock, design and bench check (``make slioch_cpr-bench``).
     - CI's time on a clean clone, given in the README.
   * - E3
     - Clearing the counts on a write broke the rule that the new registers are read-only, and the 1.0 testbench expected 0x06 and 0x07, then unmapped, to read 0.
     - medium
     - The counts run free and writes to both addresses are ignored. The ECO's testbench changes its unmapped-address check to the new map.
     - Bench run ``test=regport,monitor,seed=5`` (writes to 0x06 and 0x07 ignored).
   * - E4
     - After ``rst_n``, b_last = N/2, so a first window at b* = 0 gives delta = -N/2 and would count a slip of N/2 angles that never happened.
     - low
     - The first valid window after ``rst_n`` counts nothing.
     - First-window part of bench run ``test=regport,monitor,seed=5`` (first window at index 0).
   * - E5
     - With clear-on-write, ``rp_rst_n`` asserted during the write that clears the counts lost them, because the core carried out the clear while the host saw no acknowledge.
     - low
     - The counts are cleared only by ``rst_n``, and ``rp_rst_n`` alone keeps them.
     - ``rp_rst_n`` in mid-count, with an access in the first cycle after it, in bench run ``test=regport,monitor,seed=5``.

2. Findings of the 1.1 GHz grade
================================

Findings G1 to G3 came from the review of the plan for the 1.1 GHz speed
grade of release 1.2, which implements the function of release 1.1 again
with ``clk`` at 0.909 ns. The table has the columns of section 1. The bench
runs of G1 and G2 belong to the grade's testbench, the ECO's testbench with
``grade/tb.patch`` applied. It runs at 0.910 ns, because the bench's 1 ps
precision rounds the half period, and timing is signed off at 0.909 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The monitor test of the ECO's testbench requires exactly one sampling cycle, counted from the request, to fit all 60 reads of its sweep. That holds only while ``clk`` is exactly ten times ``rp_clk``. At 0.910 ns the sampling ``rp_clk`` edge comes about 5.5 ``clk`` cycles after the request, so a read's latency is 7 or 8 cycles with the phase of the clocks, and no single cycle fits every read. No RTL change can remove this, because it is the phase of an asynchronous crossing. The case counted a quarter to a third of the start phases as failing. The simulator found more: the check fails from all 91 distinct start phases at 0.910 ns, over which 2,760 reads take 7 cycles and 2,700 take 8.
     - high
     - No RTL change. One patch to the testbench, applied to a copy, changes only the monitor test's latency check. Each read is checked at the latency that it measured, 7 or 8 cycles, and the sweep runs from six start phases (``sweep_phases=6``). The interface (section 3.1) gives the latency of both grades by the rule that a read returns the registers as they stand at the third rising ``clk`` edge after the ``rp_clk`` edge that samples ``rp_req``.
     - Bench run ``test=regport,monitor,seed=5,sweep_phases=6``, one of the 12 runs that pass at 0.910 ns in the grade's bench check (``make slioch_cpr_1100-bench``). The locked check failed first at 0.910 ns, at cycle 9704: ``0 sampling cycles fit every read around the count increments, expected 1; counted from the request, PHASE reads fit cycles none and UNWRAP and SLIPS reads fit cycles 8``. The new check fails at both periods on two bad RTL copies, one with an extra flip-flop on the request path and one whose hold register is loaded a cycle stale. The 1.0 GHz testbench is unchanged and passes in the sign-off of release 1.1.
   * - G2
     - ``DESKEW`` counts up to 40 cycles, tied to the phase delay line of 40 - d and the 67-cycle latency. At 1.1 GHz 40 cycles are 36.4 ns, so a subcarrier 38 ns late (41.8 cycles) is stored as 40 and meets an estimate two cycles from its own laser phase. At 2.2 GBd the delay in cycles grows by 21%.
     - medium
     - No RTL change. The interface (section 3.2) and the integration notes give the deskew range of each grade in ns, 40.0 ns at 1.0 GHz and 36.4 ns at 1.1 GHz, and the line rates that each grade carries, 2.0 GBd and 2.2 GBd. ``ID`` stays 0x4350_5202 in both grades, because it names the revision of the function, which they share. A grade is told by its part number.
     - Bench run ``test=deskew``, which sets ``DESKEW`` to 40, passing at 0.910 ns in the grade's bench check (``make slioch_cpr_1100-bench``), and the table of the integration notes (section 10.1), which gives the deskew range and line rate of each grade.
   * - G3
     - The chip's tree reaches ``clk`` 420.1 ps (SS) and 235.8 ps (FF) ahead of the registers of the equalizer and the FEC decoder, because the 400 ps and 450 ps budgets count from the block's mean arrival. A grade tree 30 ps shorter, with the chip's tree unchanged, makes ``rx_data`` arrive 430 ps after the block's clock at SS and takes 30 ps from the FEC decoder's hold margin at FF.
     - medium
     - The grade is a drop-in in outline, pins, layers and bumps only. Its insertion delay at each corner is handed off, and the chip balances its tree to it.
     - The grade's hand-off constraints check (``make handoff-sdc-check-1100``) and the insertion-delay table of the integration notes (section 10.2) with the figures of both grades. The grade's own tree came out 45.5 ps longer at SS and 26.1 ps at FF than release 1.1's, the other way from the case above, with the same consequence for a chip tree left unchanged.

3. Findings of the power recovery
=================================

Findings P1 to P3 came from the change review of release 1.3, which takes
power out of the 1.0 GHz grade. The table has the columns of section 1. The
figures are those of the release's sign-off runs in run r19 against release
1.1's in runs r14 and r17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top counts each partition at a fixed 21.9 mW (``macro_mw.cpr_subcarrier``), so release 1.1's 190.17 mW is 175.2 mW of partitions and 14.97 mW of the top's own cells. With that setting kept, a bound on the hierarchy alone leaves the top's own cells too little, and no partition fix shows in the top's power or IR.
     - high
     - The release's top counts each partition at the ``power_mw`` of the release's partition run, 20.834 mW, written by ``lp/lp_config.py`` and checked against the run's report by ``make lp-partition-power`` before the top's sign-off. The top's goals are 13.47 mW on its own cells and 180.7 mW on the hierarchy.
     - The goals of both locked limits in the sign-off runs of run r19: partition 20.834 mW (at most 20.90), the top's own cells 11.727 mW (at most 13.47) and the hierarchy 178.40 mW (at most 180.7). The top's IR drop with the partitions at the new figure, against release 1.1's, is in the specification, section 13.3.
   * - P2
     - The top repairs hold with 20 ps in hand on every path, because the balance after routing moves the partitions' ``clk`` pins up to 25 ps later. A scan hop or a path from a partition's output into the estimator gets a buffer that sign-off does not need, and the repair stopped at its cap of 5,007 buffers.
     - medium
     - The release repairs hold with no margin but on paths into partition pins, which get the 20 ps as extra hold uncertainty on the partitions' ``clk`` pins in the repair's session (``partition_hold_margin`` in flow/slioch_cpr/settings.tcl; release 1.1 keeps ``hold_margin`` 20).
     - The hold-buffer counts of ``make lp-breakdown-1.1`` and ``make lp-breakdown``: 5,033 at release 1.1's top (408 into partition pins, 1,469 at scan inputs, 788 at output ports, 2,368 at data pins) and 1,115 at the release's (389, 74, 62, 590). Hold is met at FF in every mode at sign-off, +9.8 ps in the partition and the top's figure in section 13.3 of the specification, and in flat timing across the hierarchy (``make lp-own-checks``).
   * - P3
     - The chip's tree is balanced to release 1.1's mean ``clk`` arrival (421.1 ps SS, 304.4 ps TT, 236.3 ps FF). A tree 30 ps shorter at SS and 20 ps at FF makes the equalizer's symbols arrive late against the 400 ps budget and takes hold margin from the FEC decoder, and the unchanged ID register tells the chip nothing.
     - medium
     - The drop-in check compares the three mean arrivals of the release's top sign-off report with release 1.1's (``lp/reference_arrivals.json``, written from run r17's report), within 5 ps, beside outline, pins, places and bumps. The release's tree came out later, not shorter: the window's gated branches make the builder balance every branch later. Four trees were tried (run r19), and none met all three corners, so the release is not a drop-in for the clock tree. Its hand-off says so in ``dropin.rst`` and gives the figures, and the integration notes (section 11) give the chip's balance.
     - ``make lp-dropin``: 436.8 ps, 317.1 ps and 247.2 ps, 15.7, 12.7 and 10.9 ps later than release 1.1's, each item FAIL. ``make lp-dropin-bad`` moves the SS arrival of release 1.1's own figures, which pass against themselves, by 6 ps and sees that item fail, beside a moved pin and a pin on another layer.

4. Findings of the spare cells and revision
===========================================

Findings SP1 to SP3 came from the change review of release 1.4, which adds
spare cells to release 1.3's layouts and builds the revision fields from
kept tie pairs. The table has the columns of section 1. The figures are
those of run r23.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - A spare flop clocked from the leaf net nearest its island can take a word clock of a delay line, which pulses once in 40 or 8 cycles, a leaf of another clock domain, or in a channel the net that drives a partition's ``clk`` pin, which runs early by the partition's insertion delay. Scan still passes, because ``scan_en`` opens the word gates.
     - high
     - A later change takes a spare flop's clock from a leaf of the clock and clock gate that the changed logic needs, chosen by name. The spare list gives for each island the nearest ungated leaf net of ``clk``, ``rp_clk`` and ``tck`` and its distance, leaving out gated word clocks and the nets that drive partition ``clk`` pins.
     - ``make spare-distance``, which traces each clock from its port through buffers and inverters only and measures the leaves from each island, and the spare lists in the hand-off (``make spare-list``, ``make handoff-spare``). The channel islands have no usable leaf nearer than 7 to 194 um, and the list says so.
   * - SP2
     - The revision byte is a constant in release 1.3, so synthesis or the change order can fold the eight new terms of the read multiplexer. The folded netlist still reads 0x4350_5202, is equal to the RTL and passes the bench, and a later move of a bit's net changes nothing.
     - medium
     - Each bit comes from a tie pair that synthesis sees as a black box and ``spare/tie_pairs.py`` writes as its two cells, so nothing folds, and the change order copies the whole cone from the tie outputs to ``u_regfile.hold_q[7:0]``. A check moves each bit's net to the other cell of its pair in a copy of the final netlist.
     - ``make spare-revision`` on the final top netlist: every one of the twelve copies returns exactly its bit changed in an ``ID`` read and an IDCODE scan. ``make spare-revision-bad`` folds the term of ``ID[0]`` into the read multiplexer and sees that bit's copy fail.
   * - SP3
     - IEEE 1149.1 fixes IDCODE bit 0 at 1, so the IDCODE is a constant apart from ``ID``. After a metal-only change of ``ID`` to revision 0x03 both revisions return the same IDCODE, and a tester cannot tell them apart through the TAP.
     - low
     - The version field (IDCODE bits 31:28) comes from four tie pairs in the same way, copied with the cone of ``u_tap.dr_shift[31:28]``.
     - The same check, which moves the four version nets as well and sees the IDCODE scan return 0x0000_1001, 0x3000_1001, 0x5000_1001 and 0x9000_1001.

5. Findings of the first metal-only change
==========================================

Findings MC1 to MC4 came from the change review of release 1.5, which adds
a sticky slip flag in ``STATUS[2]`` and revision 0x03 to release 1.4's top
with spare cells and metal alone. The table has the columns of section 1.
Each row names the target or run that covers it. Every check named below
passed on release 1.5's layout in run r27 (runs/r27_metal_signoff.rst),
but the ``[frozen]`` goals of no cell added or removed, which stay open as
``tool:`` rows. The bench runs belong to release 1.5's
testbench, the ECO's testbench with ``metal/tb.patch`` applied.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC1
     - Synthesis merged ``access``, the load enable of the read-data register, into the AO332 multiplexer gates of each bit, so the only single net of bit 2 is the D input of ``u_regfile.hold_q[2]``, and a term joined there is ungated. A ``STATUS`` read has its core access at edge A with the flag at 0, and the address holds 0x03 until ``rp_rdata`` loads about 27 ns later. A slip counted at A + 5 sets the flag, the ungated term sets bit 2 at A + 6, and the read returns 1, against the rule that a read returns the registers at its access edge. The register port may also sample that bit while it moves.
     - medium
     - The read term is ``access`` AND address 0x03 AND the flag, joined to the old next state of ``hold_q[2]`` at its D pin by island01's OAI21, so the value read is the flag at the access edge.
     - Bench run ``test=config,flag_read_hold,seed=4``, in which a slip is counted at each edge from the one after the core access of a ``STATUS`` read to beyond ``rp_ack``, the read must return 0 and the next read 1. It runs on the patched RTL and on release 1.5's synthesized and final netlists in the bench and gate-level checks of the release's sign-off (``make metal-signoff``), and on the RTL in CI (``make metal-bench``).
   * - MC2
     - With ``scan_en`` at 1 every flop of release 1.4 takes its scan input and the spare flops have no clock, so no functional ``rp_clk`` to ``clk`` crossing is live in shift. The flag keeps its scan enable low, so its data input is live in shift with the register port's address, write and write-data registers in its cone, which shift on ``rp_clk``. The qualified entry needs its enable to follow from the request synchronizer, whose stages take chain data in shift, so the crossing check fails in ``shift``.
     - medium
     - The top's configuration lists the crossing from ``u_regport.write_q``, ``address_q`` and ``write_data_q`` to ``spare31_dff0`` for ``shift`` alone, with its reason (the flag is off the chains, nothing that shift loads depends on it, and ``rst_n`` clears it before functional use). ``func`` and ``mbist`` keep the qualified scheme, and no timing exception is added.
     - The crossing check of release 1.5's top in every mode in its sign-off (``make metal-signoff``), with the ``[[crossing]]`` entry for ``shift`` in ``signoff/slioch_cpr_metal.toml``, which ``metal/metal_config.py`` writes and ``make metal-config-check`` compares.
   * - MC3
     - The scan-structure check and the test view accept a spare flop off the chains only with clock, data, scan input and scan enable all tied low. The flag has its clock on a ``clk`` leaf and its data on logic, so both reject it. The four-state testbench compares IDCODE with the literal 0x1000_1001 and fails on 0x2000_1001.
     - low
     - Both scan checks accept the one flop named by ``SCAN_FLAG_FLOP`` (``spare31_dff0``) off the chains with its scan enable and scan input tied low, and keep the full rule for every other spare flop. The four-state testbench takes the expected IDCODE from ``CHECK_TOP_IDCODE``, whose default of 0x1000_1001 leaves releases 1.0 to 1.4 as they were.
     - ``make metal-own-checks`` runs the scan-structure and shift check and the four-state check with IDCODE 0x2000_1001 on release 1.5. In ``make metal-own-checks-bad``, ``metal-flag-bad`` moves the flag's scan enable to ``scan_en`` in a copy and sees the structure check and the test view fail on the flag alone, and sees the structure check fail on the release's netlist with the flag not named. Releases 1.0 to 1.4 run their own checks with the default IDCODE. The test view of ``make handoff-metal`` names the flag as unscanned.
   * - MC4
     - The route step destroys each touched net's whole wire, and the detailed router redraws neighbours (41 start nets for 24 islands in the partition's trial, 547 nets for 407 touched at release 1.4's top). Release 1.5 touches the monitor's ``clk`` leaf and the access, address, write-data and reset nets. An estimate that counts only the new wiring on M2 and M3 keeps M4 and above, and the redrawn leaf then fails the kept layers. A router held below M4 moves the leaf's other sinks onto M2 and M3, and their arrival against the top's +2.6 ps hold at FF.
     - medium
     - The estimate lists the layers of every touched net and of every neighbour that the router may redraw. They reach M1 to M7 and V1 to V6, so the router keeps the top's layers M2 to M7, and ``[frozen]`` keeps only V7, M8, V8, M9 and V9, with a goal of at most 40 nets rerouted. Only the nets that lose a pin lose their wires; a net that only gains a pin keeps them, so the leaf keeps all 122 of its wire pieces and gains nine to the flag (run r26). The leaf's other sinks must keep their arrival; they arrive 0.53 to 0.87 ps later at FF and 1.06 to 1.39 ps at SS (``make metal-leaf-arrival``, run r27).
     - The ``[frozen]`` check with its layers and goals and hold at FF in every mode, both in the release's sign-off (``make metal-signoff``), and the drop-in arrival check (``make metal-dropin``), mean ``clk`` arrival within 5 ps of 437.0, 317.2 and 247.3 ps at SS, TT and FF. The estimate itself is ``make metal-estimate`` (run r25), which reads release 1.4's database alone.
