.. ===========================================================================
.. specification.rst : Slioch-CPR block specification
.. ===========================================================================

==================================
Slioch-CPR carrier phase recovery
==================================

1. Design
=========

Slioch-CPR recovers the carrier phase of eight 16-QAM subcarriers in a
point-to-multipoint coherent receiver. Each subcarrier runs at 2 GBd in two
polarizations, so every subcarrier delivers four complex symbols in each
1.0 GHz cycle and the block carries 32 symbols per cycle (32 Gsymbol/s).

Eight identical subcarrier partitions (``cpr_subcarrier``, instances ``u_sc0``
to ``u_sc7``) deskew their symbols, measure the distance of one symbol per
cycle to the constellation at every test angle, hold the symbols and derotate
them. The top (``slioch_cpr``) adds the distances of all partitions, sums them
over a window of eight cycles, picks the angle of least distance, unwraps it
and broadcasts the phase back to every partition. All eight subcarriers come
from one laser, so one estimate serves them all once their dispersion delays
are cancelled.

The estimator is the feedforward blind phase search (BPS) of T. Pfau,
S. Hoffmann and R. Noé, "Hardware-Efficient Coherent Digital Receiver Concept
With Feedforward Carrier Recovery for M-QAM Constellations", Journal of
Lightwave Technology, 2009, section III (carrier recovery algorithm) and
section IV (hardware implementation).

The block also holds a register port on its own clock, a memory BIST
controller for its sixteen SRAM macros and an IEEE 1149.1 test access port.

2. Parameters and number formats
================================

The parameters below are fixed at RTL freeze. ``N_ANGLES`` may lie between 12
and 20 and sets the size of the block, not its throughput. It was set to 20
after the first synthesis (run r01), and ``DIST_SHIFT`` to 5 by the reference
model's sizing run (run r02).

============== ========= =============================================
Parameter      Value     Meaning
============== ========= =============================================
``N_ANGLES``   20        test angles (N)
``DIST_W``     6         bits of one distance
``DIST_SHIFT`` 5         right shift of the squared error before saturation
``IDX_W``      5         bits of an angle index, ceil(log2 N)
``PHASE_W``    7         phase word, quadrant (2 bits) and index
============== ========= =============================================

Subcarrier k uses ``rx_data[64k+63:64k]`` and ``tx_data[64k+63:64k]``. The
word format is given in the next table. Symbol 0 is the earlier one.

========== ====== ==================================
Bits       Symbol Polarization
========== ====== ==================================
15:0       X0     X, first symbol
31:16      X1     X, second symbol
47:32      Y0     Y, first symbol
63:48      Y1     Y, second symbol
========== ====== ==================================

Each symbol carries I in its low byte and Q in its high byte, in two's
complement. The nominal 16-QAM levels are -72, -24, +24 and +72 on each axis.
A corner point then has a magnitude of 102, so every constellation point fits
in 8 bits at every carrier phase, with room for noise. The equalizer upstream
saturates its outputs to -128 to +127.

The test angles and their coefficients are

    phi(b) = (b/N - 1/2) x pi/2,   b = 0 .. N-1

    C(b) = round(128 cos phi(b)),  S(b) = round(128 sin phi(b))

where round() rounds half away from zero. C and S are 9-bit signed
constants.

3. Algorithm
============

3.1 Distance at one test angle
------------------------------

Each cycle a partition takes one symbol x = I + jQ with its valid bit v. The
angle unit for index b computes, with >>> an arithmetic right shift:

1. yI = (I C(b) - Q S(b) + 64) >>> 7 and yQ = (I S(b) + Q C(b) + 64) >>> 7
2. on each axis the nearest level: -72 below -48, -24 from -48 up to 0,
   +24 from 0 up to 48, +72 from 48 up
3. eI = yI - level(yI) and eQ = yQ - level(yQ)
4. d = min(2^DIST_W - 1, (eI^2 + eQ^2) >> DIST_SHIFT), and d = 0 when v = 0

An invalid symbol therefore gives zero distance at every angle and does not
bias the minimum.

3.2 Estimate
------------

The top adds the distances of the eight partitions for each angle and sums
the result over the eight latest cycles, W(b). The estimate is the index b* of
the least W(b), the lowest index on a tie. The window is valid when any
partition delivered a valid distance in any of the eight cycles. The window
therefore holds up to 64 symbols, four from each polarization of each
subcarrier.

3.3 Unwrap
----------

BPS finds the phase modulo pi/2. The unwrap keeps a quadrant count q (two
bits, modulo 4) and the last index b_last, reset to q = 0 and b_last = N/2
(phase 0). For each valid window, with delta = b* - b_last as a signed
integer:

* if delta < -N/2 (the index moved down by more than N/2), q = q + 1
* if delta >= N/2 (the index moved up by N/2 or more), q = q - 1
* b_last = b*

An invalid window holds q and b_last. The phase word is {q, b_last}, and
phase_valid is the window's valid bit. The unwrap closes in one cycle.

Release 1.1 adds an unwrap monitor (``cpr_unwrap_monitor``, instance
``u_regfile.u_monitor``) that counts the windows in which the unwrap stepped q
up or down and those whose step was large enough to be a cycle slip. Firmware
reads the counts as ``UNWRAP`` and ``SLIPS``, and doc/interface.rst section 3.4
gives their rules and latency. The monitor reads only the unwrap's output
registers, the phase word and its valid bit. It keeps the last valid estimate
and a flag for the first window after reset, takes the direction of a step
from the change of q, classifies the step into three event registers in one
cycle and counts the events in the next. Its 59 flip-flops lie outside the
estimate loop, and the unwrap's one-cycle path gains a load but no logic.

3.4 Derotation
--------------

Every word is derotated by the estimate of its own time. For the phase word
{q, b} each of its four symbols becomes

    zI = (I C(b) - Q S(b) + 64) >>> 7,  zQ = (I S(b) + Q C(b) + 64) >>> 7

followed by a rotation by q x pi/2, (zI, zQ), (-zQ, zI), (-zI, -zQ) or
(zQ, -zI) for q = 0 to 3, and saturation of each part to -128 to +127.
``tx_data`` of a subcarrier is 0 in every cycle in which its ``tx_valid`` is
0.

4. Partition pipeline
=====================

A signal driven in cycle c is sampled at the rising edge that ends cycle c,
and a register loaded at that edge holds it in cycle c + 1. A word driven on
``rx_data`` in cycle c of a subcarrier with deskew d (``cfg_deskew``, 0 to 40)
has the aligned time t = c + d. All subcarriers see the same laser phase at
the same aligned time. The stages of the partition are listed below with the
cycle in which each holds that word.

================================= ======================== ============
Stage                             Module                   Cycle
================================= ======================== ============
input port register               ``cpr_subcarrier``       c + 1
deskew line, SRAM A               ``cpr_deskew``           t + 3
symbol select                     ``cpr_angle_array``      t + 4
angle units                       ``cpr_angle_unit``       t + 9
distance port register            ``cpr_subcarrier``       t + 10
phase port register               ``cpr_phase_delay``      t + 23
phase delay line, 40 - d          ``cpr_phase_delay``      c + 63
re-skew line, SRAM B              ``cpr_reskew``           c + 63
derotator                         ``cpr_derotator``        c + 66
output port register              ``cpr_subcarrier``       c + 67
================================= ======================== ============

Every word leaves exactly 67 cycles after it was driven, whatever its
subcarrier's deskew, so the output keeps the skew that the input had.

The symbol select stage takes X0 when t is even and Y0 when t is odd. Cycles
are numbered from reset as section 6.3 states.

The deskew line delays by d + 2 cycles. The SRAM wrapper adds no register on
the read data, so d + 2 at d = 0 is the shortest delay that never reads the
address being written. The re-skew line is written with the deskewed words in
cycle t + 3 and read 60 - d cycles later, so its delay r = Le + 40 - d never
exceeds 60 of its 64 words. Le = 20 is the latency from a word leaving the
deskew line to the estimate of its own time at the phase port register. It
holds the symbol select and angle units (7 cycles), the later half of the
window (4 cycles) and the estimate loop (9 cycles). Le must not exceed 23.

Each SRAM line has a one-bit valid line in flip-flops beside it, on the same
write and read pointers, because the 64-bit word has no room for the valid
bit. A word is valid when ``rx_valid`` and the partition's ``cfg_enable`` are
both 1.

5. Estimate loop
================

The estimate loop runs from a partition's distance port register to the phase
port register of every partition. The specification bounds it at 11 cycles
and the design uses 9. The registers are listed below, counted from the
distance port register.

===== ======================================================================
Cycle Register
===== ======================================================================
0     partition distance port register
1     top distance input register, after up to 280 um of wire on M6
2, 3  eight-way adder tree for each angle
4     window sum over the last eight cycles for each angle
5, 6  minimum over the angles with its index
7     unwrap against the last estimate
8     phase output registers, one copy for each partition
9     partition phase port register
===== ======================================================================

The window register in cycle n holds the tree outputs of cycles n - 8 to
n - 1, which cover aligned times n - 21 to n - 14. The phase port register in
cycle t + 23 thus holds the estimate over aligned times t - 3 to t + 4,
centered on the word of aligned time t.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The three clocks are asynchronous to each other.

=========== ========= ================================================
Clock       Period    Domain
=========== ========= ================================================
``clk``     1.000 ns  datapath, estimator, register file, memory BIST
``rp_clk``  10 ns     register port front end
``tck``     20 ns     test access port
=========== ========= ================================================

6.2 Resets
----------

Every reset is active low and asynchronous at its pin. A two-flop reset
synchronizer in its own domain asserts it at once and releases it on a clock
edge. The logic behind it resets synchronously, because the kit's scan
flip-flops have no asynchronous reset. The exceptions are the reset
synchronizers themselves and the test access port, whose state, instruction
and start request clear asynchronously from ``trst_n`` so that they clear
with ``tck`` stopped.

Each reset alone has the effect given in the next table, with its minimum
length. The lengths cover the longest pipeline that each reset must flush and
three periods of each clock that it hands off to.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Reset
     - Effect when asserted alone
     - Minimum length
   * - ``rst_n``
     - Clears the datapath control, both valid lines of every partition, the
       estimator (phase back to 0), the register file (reset values) and the
       memory BIST (a run is aborted, done and fail flags clear). The
       partitions see it through two pipeline registers and their port
       register, so words that leave at the first three ``clk`` edges after
       ``rst_n`` falls leave valid with correct data. tx_valid is 0 from the
       fourth edge until valid words driven after the reset have passed the
       pipeline. The register-port acknowledge and read-data hold register
       are not cleared.
     - 100 ``clk`` cycles
   * - ``rp_rst_n``
     - Clears the register port front end. ``rp_ack`` falls and no request is
       forwarded. The core's registers keep their values.
     - 4 ``rp_clk`` periods (40 ns)
   * - ``trst_n``
     - Clears the test access port to Test-Logic-Reset with IDCODE selected,
       and withdraws the start request. A request is taken at edge E, the
       first ``clk`` edge that samples it high (doc/interface.rst section 6),
       so ``trst_n`` before E leaves no run, and after E the run goes on.
     - 3 ``tck`` periods (60 ns)

No port accepts a transfer while the logic behind it is in reset. A register
access that reaches the core while ``rst_n`` is asserted waits, and is
carried out when the reset ends. An access that the core has acknowledged
always completes its handshake with its read data, because the acknowledge
follows the synchronized request and the read data stays in a register that
``rst_n`` does not clear. A register written before a core reset holds its
reset value afterwards.

6.3 Reset timing and cycle numbering
------------------------------------

The top synchronizes ``rst_n`` with two flip-flops and passes the
synchronized reset to every partition through two pipeline registers of equal
depth, where it is registered once more at the partition's port. Edge 0 is the
first rising edge of ``clk`` at which the first synchronizer flip-flop samples
``rst_n`` high, and cycle n is the period after edge n. The top's own logic
leaves reset in cycle 1, the memory BIST controller in cycle 2 and the
partitions' logic in cycle 4. The controller takes its reset from the first
of the two pipeline registers, so that its first operation reaches the
partitions' port registers after they have left reset. Section 4's cycle
and symbol select rule use this numbering.

6.4 Modes
---------

Each level has three modes.

========= ============================================== ================================================
Mode      Clocks                                         Held inputs
========= ============================================== ================================================
``func``  ``clk`` 1 ns, ``rp_clk`` 10 ns, ``tck`` 20 ns   ``test_mode`` = 0, ``scan_en`` = 0
``shift`` every clock 20 ns                              ``test_mode`` = 1, ``scan_en`` = 1
``mbist`` as ``func``                                    as ``func``, the SRAM wrappers' BIST select at 1
========= ============================================== ================================================

In ``shift`` the tester drives each clock pin at 50 MHz. A chain never mixes
clock domains, so no lockup latch is needed.

7. Memories and memory BIST
===========================

Each partition holds two ``fakeregfile_64x64`` macros of the ASAP7 platform,
64 words of 64 bits with separate write and read clocks, both on ``clk``. They
measure 8.36 x 28 um and have every pin on the left edge on M4. Each stands
behind the wrapper ``cpr_line_ram``, which holds the valid line, the BIST input
multiplexer and the read comparator. A read of the address being written in
the same cycle returns an unknown word.

The platform's Liberty view of the macro is typical only (0.7 V, 25 C). The
kit's flip-flops are about 1.45 times slower at the slow corner and 0.75 times
as fast at the fast corner as at typical, so the constraints derate the macro
by those ratios (late at the slow corner, early at the fast one). This exceeds
the 10% floor for a view that is typical only. Every figure that rests on this
view is an estimate.

The memory BIST runs March C- on all sixteen macros at once at the core clock:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with
all-zero and all-one words. Each operation takes one cycle, a read and then the
write of the same address in the next, so a run takes 640 cycles plus the
pipeline. March tests are described in "Programmable Built-In Self-Test
Scheme for the Trimming and Testing of STT-MRAMs", chapter on march test
algorithms, and in "Testing and Yield Enhancement Methods for Nonvolatile
Random Access Memories", chapter on memory fault models and march tests.

The controller broadcasts address, data background and the read, write and
compare strobes to every partition through port registers. Each wrapper
compares its read data with the expected word and keeps a sticky fail flag,
returned on ``bist_fail``. While a run owns the SRAMs, the valid bits read from
both lines are forced to 0, so the words read then leave with ``tx_valid`` at
0 and the estimator sees no valid distance and holds its estimate. Both lines
are cleared when the run ends, so no word read during the run leaves valid.
The controller's ``bist_active`` reaches the partitions' port registers
through the broadcast register, two cycles after busy, so the controller
lowers it two cycles before busy falls, and the partitions leave the run at
the edge at which busy falls. doc/interface.rst section 6 gives the cycles
of both ends of a run.

8. Test
=======

Scan is inserted by the flow. Flip-flops are swapped for SDFHx1 after the
floorplan and stitched by location after a first global placement. Each
partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top
has four ``clk`` chains, one ``rp_clk`` chain and one ``tck`` chain on
``scan_in[37:32]`` and ``scan_out[37:32]``, and connects the partitions'
chains to ``scan_in[31:0]`` and ``scan_out[31:0]``, four for each partition in
order. No chain ends on the first stage of a synchronizer. Clock gates are
ICGx1 cells behind the wrapper ``cpr_clock_gate``, with their test enable on
``scan_en``. ``test_mode`` bypasses the reset synchronizers so that the tester
controls every reset.

The test access port has a 4-bit instruction register with IDCODE, MBIST and
BYPASS. Its MBIST data register holds a start bit. Only an Update-DR that
loads the start bit as 1 starts a run, so a status scan that shifts in 0 leaves
the run alone. Capture-DR returns done, busy and the sixteen fail flags
through synchronizers. doc/interface.rst gives the codes and bit positions.

9. Floorplan
============

The die is a 5:1 strip. West to east it holds ``u_sc0`` to ``u_sc3`` (placed
R0), the center region with the top's own logic, and ``u_sc4`` to ``u_sc7``
(placed MY), in one row with channels of at most 10 um. The center sits where
the distances meet and the phase starts, so no distance or phase wire is longer
than half the strip.

With partitions of height H and area A at 52% utilization, a center of area C
and ten gaps (eight channels g of at most 10 um and two end gaps e), the strip
closes when

    W = 8 A/H + C/H + 8 g + 2 e = 5 (H + 2 e)

The areas are counted from the first synthesis with every flip-flop counted as
SDFHx1 (0.3645 um2), because the scan swap comes after the floorplan. The
outline derived from the synthesized netlist is given in section 9.1.

9.1 Outline
-----------

The outline below was derived from the synthesis at ``N_ANGLES`` = 20 and
placed in run r03 (runs/r03_placement.rst). The partition holds 2,120.6 um2 of
cells with flip-flops counted as SDFHx1 and 468.2 um2 of SRAMs with their
halos, so its core is 4,978 um2 at 52%. The center's own cells take 1,933.8
um2, so the center region needs 3,719 um2. The equation then gives H = 98.8 um,
rounded to whole rows.

===================== ============================= ============================
Region                Outline                       Utilization
===================== ============================= ============================
partition, eight      52.164 x 98.550 um            52.0% sized, 53.6% placed
center                37.7 x 98.6 um                52% sized, 56.0% placed
channels              9.85 to 9.90 um               \
end gaps              5.0 um                        \
die                   544.050 x 108.810 um (5:1)    \
===================== ============================= ============================

Inside a partition, SRAM A and the input registers sit near the north edge,
the angle units fill a middle band of about half the partition's height, and
SRAM B, the phase delay and the derotator sit near the south edge. The top
routes its distance, phase, control, BIST and scan wires east and west on M6
over the partitions, spread over the whole height and interleaved with the M6
power straps at a fixed ratio.

9.2 Size
--------

The statement of work plans about 223,000 placed instances, 26,000 for each
partition and 15,000 for the top's own logic. The planned size is corrected to
the 142,689 cells that the hierarchy places at ``N_ANGLES`` = 20, the largest
accepted value (runs r01 and r08). Only the angle units and the top's
per-angle logic grow with ``N_ANGLES``. Each angle costs about 3,100
synthesized cells over the hierarchy, so no accepted value reaches the
estimate. No logic is added to reach it.

The synthesized cells of each unit are given in the next table. They are
counted by ``make size-report``, which also writes the table after it, in the
flat netlists ``build/<level>/synth.v`` of run r08 (rebuilt at commit 6a38295
with the RTL frozen at 742f332). Each combinational cell counts
with the registers that its fan-out reaches, in proportion where it reaches
several units. A statistics pass of Yosys on the same netlists gives the same
totals with the macros and partitions added (13,401 and 9,732).

========= ==================================================== ======== ==========
Level     Unit                                                 Cells    Flip-flops
========= ==================================================== ======== ==========
partition angle units, 20 of 336 cells (``cpr_angle_unit``)    6,728    1,360
partition symbol select and clock gate                         116      87
partition derotator                                            4,226    463
partition deskew line control and valid line (SRAM A)          566      81
partition re-skew line control and valid line (SRAM B)         493      81
partition phase delay                                          582      292
partition port registers and configuration                     688      287
partition one partition in all                                 13,399   2,651
top       distance input and phase output registers            1,111    1,032
top       adder trees                                          2,126    502
top       window                                               4,175    1,688
top       min tree and argmin                                  836      52
top       unwrap                                               36       8
top       register port (``rp_clk``)                           220      75
top       register file                                        463      121
top       memory BIST                                          139      34
top       test access port                                     161      46
top       synchronizers, reset synchronizers included          83       48
top       broadcast, configuration and reset registers         374      161
top       the top's own logic in all                           9,724    3,767
========= ==================================================== ======== ==========

The layout then adds the cells in the next table, counted in
``build/<level>/final.def`` of the same run by instance name against the
synthesized netlist. Placed cells are the sign-off report's ``placed_cells``,
without taps, fill and macros. The scan swap replaces each flip-flop with
SDFHx1 one for one and the stitch inserts no cell, so scan adds area but no
instances. About half of the top's repair buffers are driven by the
partitions' outputs, whose wires cross the strip. About 70% of its hold
buffers sit on the scan paths (SI pins) and on the partitions' symbol inputs.

=================================== ============== ============== ==============
Cells                               partition      top's own      hierarchy
=================================== ============== ============== ==============
statement of work estimate          26,000         15,000         223,000
synthesized                         13,399         9,724          116,916
removed by timing repair            -382           -127           -3,183
remapped by timing repair           +109           +132           +1,004
clock tree buffers                  +160           +358           +1,638
hold buffers                        +947           +5,033         +12,609
port buffers                        +289           +1,118         +3,430
buffers on long wires, slew, load   +221           +7,488         +9,256
tie cells split by the layout       +127           +3             +1,019
placed cells                        14,870         23,729         142,689
taps                                977            7,485          15,301
placed cells and taps               15,847         31,214         157,990
fill, not counted                   64,401         396,143        911,351
=================================== ============== ============== ==============

The hierarchy column counts eight partitions and the top's own cells.

Release 1.1 adds the unwrap monitor to the top by a change order on the
routed top of release 1.0 (run r12), and the partition is unchanged. The
patched top is synthesized again, but only the cones that the new netlist
changes are copied into the layout, so the placed cells are release 1.0's with
the 435 cells that the change order adds and the 106 that it removes. The
top's cells in both releases are given in the next table.

=================================== ============== ============== ==============
Cells                               top 1.0        top 1.1        hierarchy 1.1
=================================== ============== ============== ==============
synthesized                         9,724          9,988          117,180
synthesized flip-flops              3,767          3,826          25,034
added by the change order           \              +435           +435
removed by the change order         \              -106           -106
placed cells                        23,729         24,058         143,018
=================================== ============== ============== ==============

10. Power grid and IR budget
============================

Static IR drop may not exceed 3% of the supply on any rail at 1.25 times the
power of the power-virus workload. Static drop is linear in current, so this
is 2.4% at power-virus power, the power that sign-off computes. The drops of
the two levels add, so the budget is shared out as the next table gives.

========================================= ================= =======================================
Level                                     Limit at 1x power Reason
========================================= ================= =======================================
partition, M5 supply pins to cells        0.6%              rails and M5 straps only
top, bumps to partition supply pins       1.8%              three bump rows across the strip
========================================= ================= =======================================

Each SRAM counts 3 mW on the power-virus workload. 3 mW in 8.36 x 28 um is
about 13 W/mm2. Through plain 0.12 um M5 straps at the core grid's 2.592 um
pitch fed at both ends, the drop in the middle of a macro would be about
17 mV (2.6% at 0.63 V), far over the partition's share. The M5 straps over each SRAM are therefore
widened, and the top's M6 straps of both rails cross it at a pitch of 13 um or
less. The partition's supply pins are M5 shapes only at the rows where the
top's M6 straps cross, so that the partition's own analysis and the top's are
fed at the same points and their drops add. With plain straps over the SRAMs
the partition's VDD drop at a macro was 0.92%, against 0.54% with the widened
straps, both estimates on the SRAM's typical-only view (run r09). The M6
crossings of the top feed the plain straps at every 12.96 um, which keeps that
figure well under the hand estimate. The drop peaks at the SRAMs, not in the
angle-unit band, because the macros' power density is about eight times the
band's.

The top adds M6 and M7 straps, denser over the partitions' middle band, and
wide M8 and M9 straps, fed from the bumps of a 50 um array over the block. The
strip holds three bump rows, with VDD and VSS alternating along each row and
from row to row.

The unwrap monitor of release 1.1 adds 59 flip-flops and 376 logic cells to
the top's 23,729 placed cells, well under 1% of the block's power, so the
budget above stands unchanged. The sign-off's power-virus figure is given in
the next table, with the top's worst drop (runs r11 and r12).

=================================== ============== ==============
Figure                              release 1.0    release 1.1
=================================== ============== ==============
power, power-virus workload         190.26 mW      190.17 mW
power-virus run, clk cycles         6,698          6,864
top, worst VDD drop                 1.115%         1.106%
top, worst VSS drop                 1.002%         1.000%
=================================== ============== ==============

The testbench of release 1.1 reads the monitor's counts at the end of the
run. Those 166 cycles switch less than the workload, so the average power
falls slightly. The top counts the eight partitions as a fixed 175.2 mW of
either figure, 8 x 21.9 mW, each partition's power as its own whole run
measured it on the same workload; the sixteen SRAMs draw about 89 mW of that
by their view (11.16 mW for the two of one partition in run r16).

11. Timing budgets
==================

The top's port budgets are the specification's: 400 ps input delay on the
symbols, 450 ps output delay to the FEC decoder and 5 ns on the register port.
The partition's budgets are derived from the strip, so that a partition
register, the top's wire and a top register fit in one period with 30 ps of
uncertainty. They are input and output delays, the share of the period taken
outside the partition.

=================================== ================ ================================================
Partition ports                     Delay            Reason
=================================== ================ ================================================
``rx_*`` in                         0.55 ns          the top's 400 ps, skew across the hierarchy, channel
``tx_*`` out                        0.60 ns          the top's 450 ps, skew across the hierarchy, channel
``dist*``, ``bist_fail`` out        0.65 ns          up to 280 um of M6 and a top register
``phase*``, ``cfg_*``, ``bist_*``,  0.65 ns          the same wire from the center
``rst_n`` in
=================================== ================ ================================================

Every budget counts from the mean clock arrival at the registers of its own
level. The top's clock tree starts each partition's ``clk`` pin early by that
partition's own insertion delay, so that the partitions' registers and the
top's share one mean arrival and the skew across the hierarchy stays within
100 ps. Only LVT and SLVT cells are used, and SLVT cells are at most 32% of all
instances.

All timing holds at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation and 30 ps setup uncertainty, and hold also at the fast corner with
10 ps uncertainty.

11.1 Timing exceptions
----------------------

The next table lists every timing exception of both levels with the
endpoints that it covers in each mode, as the sign-off exceptions check of
run r08 counted them at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 14 8 10 16 14

   * - Level
     - From
     - To
     - Kind
     - Modes
     - Endpoints func, shift, mbist
     - Reason
     - Shown safe by
   * - top
     - ``test_mode``, ``scan_en``
     - every pin they reach
     - case analysis, 0 (1 in ``shift``), two commands
     - all
     - not counted
     - The tester holds scan mode and scan enable static in each mode.
     - crossings scheme ``static``, scan shift check (``check-scan``)
   * - top
     - outputs of ``u_mbist.busy_q`` and the eight ``bist_active_q``
       broadcast registers
     - every pin they reach
     - case analysis, held busy (QN at 0), one command on 9 pins
     - ``mbist``
     - not counted
     - A BIST run owns all SRAMs, so only the BIST paths into the macros
       are timed.
     - ``+test=mbist``, netlist March C- run (``check-mbist-netlist``)
   * - top
     - clock ``rp_clk``
     - clock ``clk``
     - max delay of one ``clk`` period without clock latency, and hold
       false path
     - all
     - 121, 121, 121
     - Register port request, held address, write data and read select
       cross to the core.
     - crossings ``synchroniser`` (``u_regport.request_q``) and
       ``qualified`` (``write_q``, ``address_q``, ``write_data_q``),
       ``+test=regport``
   * - top
     - clock ``clk``
     - clock ``rp_clk``
     - as above
     - all
     - 33, 33, 33
     - Acknowledge level and read data hold register cross to the port.
     - crossings ``synchroniser`` (``u_regfile.ack_q``) and ``qualified``
       (``u_regfile.hold_q``), ``+test=regport``
   * - top
     - clock ``tck``
     - clock ``clk``
     - as above
     - all
     - 1, 1, 1
     - BIST start request level of the four-phase handshake.
     - crossings ``synchroniser`` (``u_tap.start_request_q``),
       ``+test=tap``, ``+test=mbist``
   * - top
     - clock ``clk``
     - clock ``tck``
     - as above
     - all
     - 19, 19, 18
     - BIST acknowledge, busy, done and fail flags return to the TAP.
       The held busy flag leaves 18 in ``mbist``.
     - crossings ``synchroniser`` (``u_mbist.start_ack_q``, ``busy_q``,
       ``done_q``, ``fail_q``), ``+test=tap``
   * - top
     - port ``rst_n``
     - every endpoint it reaches
     - max delay of one ``clk`` period without clock latency, and hold
       false path
     - all
     - 3, 597, 3
     - Asserts asynchronously at the core reset synchronizer and has no
       input delay. In ``shift``, ``test_mode`` passes the pin through
       ``u_core_reset_sync.u_reset_select`` to the synchronous reset logic
       of 595 scan flip-flops (estimator, register file, BIST controller,
       partition reset stage). ``scan_en`` at 1 selects their scan input,
       so neither the bound nor the missing hold check changes what they
       capture while shifting.
     - crossings ``reset`` (``func``, ``mbist``) and ``other``
       (``shift``), ``+test=resets``, scan shift check with every reset
       inactive
   * - top
     - port ``rp_rst_n``
     - every endpoint it reaches
     - max delay of one ``rp_clk`` period without clock latency, and hold
       false path
     - all
     - 3, 36, 3
     - As ``rst_n``, at the register port synchronizer. In ``shift`` the
       bypass reaches 34 scan flip-flops of the register port
       (``rp_rdata_q``, ``rp_ack_q``, ``request_q``), whose scan input is
       selected.
     - as ``rst_n``
   * - top
     - port ``trst_n``
     - every endpoint it reaches
     - max delay of one ``tck`` period without clock latency, and hold
       false path
     - all
     - 10, 10, 10
     - Clears the TAP state, instruction, start request and ``tdo``
       register asynchronously, with ``tck`` stopped.
     - crossings ``other`` (IEEE 1149.1 test reset), ``+test=tap``,
       ``+test=resets``; ``tdo`` in release 1.6's bench test
       ``tdo_reset`` (release notes, section 1.3)
   * - partition
     - ``test_mode``, ``scan_en``
     - every pin they reach
     - case analysis, 0 (1 in ``shift``), two commands
     - all
     - not counted
     - As at the top. The partition reads no ``test_mode``.
     - crossings scheme ``static``, scan shift check (``check-scan``)
   * - partition
     - port ``bist_active`` and the output of its port register
     - every pin they reach
     - case analysis, 1 (QN at 0), two commands
     - ``mbist``
     - not counted
     - A BIST run owns both SRAM lines.
     - ``+test=mbist``, netlist March C- run (``check-mbist-netlist``)

Each bound is one period of the named clock, which is 20 ns for every clock
in ``shift``. A bound and its hold false path cover the same endpoints and
share a row. The top's 17 exceptions in run r08 are therefore its three case
analysis commands and seven such pairs, and its 2,392 excepted endpoints are
twice the sum of the counts above. Case analysis excepts no endpoint in that
count, so the partition's four exceptions except none. Narrowing the reset
bounds to the synchronizers would leave the other paths from each reset pin
unclocked and untimed, because the pins have no input delay. Run r10 lists
the endpoints that the reset bounds reach in ``shift``.

12. The 1.1 GHz speed grade
===========================

Release 1.2 adds a second speed grade of release 1.1. The function, RTL and
ID register (0x4350_5202) are release 1.1's, and the block is implemented
again from synthesis with ``clk`` at 0.909 ns (1.1 GHz) at the slow corner.
The grade drops in for release 1.1: the die and partition outlines, every
pin's place and layer, the partition and SRAM places and the bump array are
the same, and a script compares them (``make grade-dropin``). The clock
insertion delay is not part of the drop-in. It is measured at each corner and
handed off, and the chip's tree is balanced to it (doc/integration.rst,
section 10). A grade is told by its part number.

12.1 Targets
------------

Every target of sections 6 to 11 holds in both grades but those in the next
table.

=================================== ======================= =======================
Target                              1.0 GHz (release 1.1)   1.1 GHz (release 1.2)
=================================== ======================= =======================
``clk`` period, func and mbist      1.000 ns                0.909 ns
throughput at 32 symbols a cycle    32.0 Gsymbol/s          35.2 Gsymbol/s
line rate at full rate              2.0 GBd                 2.2 GBd
deskew range, 40 cycles             40.0 ns                 36.4 ns
IR drop, partition at 1x            0.6%                    0.7%
IR drop, top at 1x                  1.8%                    1.7%
=================================== ======================= =======================

The register port, the test clock, the 50 MHz shift clock, the uncertainties,
the 5% derate, the port delays of the top and the 32% SLVT limit are the
same. The testbench runs the grade at 0.910 ns, because its 1 ps precision
rounds the half period, and timing is signed off at 0.909 ns.

12.2 Port budgets
-----------------

The top's symbol budgets stay 400 ps in and 450 ps out, because they are the
neighbouring blocks' clock-to-output and wire, which do not shrink with the
period. The partition's budgets are derived again the same way. The share
outside the partition (the top's budget, the skew across the hierarchy and
the channel, or the top's wire and register) is the same number of ps, and
the share inside is 91 ps shorter. The inside shares below are the period
less the budget and the 30 ps setup uncertainty.

=================================== =========== ================ ================
Partition ports                     Outside     Inside, 1.0 GHz  Inside, 1.1 GHz
=================================== =========== ================ ================
``rx_*`` in                         550 ps      420 ps           329 ps
``tx_*`` out                        600 ps      370 ps           279 ps
``dist*``, ``bist_fail`` out        650 ps      320 ps           229 ps
``phase*``, ``cfg_*``, ``bist_*``,  650 ps      320 ps           229 ps
``rst_n`` in
=================================== =========== ================ ================

12.3 Cell choice
----------------

Every cell may be SLVT where synthesis or the flow's setup repair (after
placement, after the clock tree and after routing) picks it, as in release
1.1. The only bound is the specification's 32% of all instances, at each
level and over the hierarchy. Release 1.1's layouts timed at 0.909 ns missed
only on register-to-register paths 16 to 28 cells deep (run r15), which the
same repair closed, so no RTL change was needed. The shares measured on the
final layouts are given in the next table (run r16).

=================================== ======================= =======================
SLVT share                          1.0 GHz                 1.1 GHz
=================================== ======================= =======================
partition                           2.8% of 14,870          8.9% of 14,593
top's own cells                     1.7% of 24,058          1.5% of 24,083
hierarchy                           2.6% of 143,018         7.7% of 140,827
=================================== ======================= =======================

12.4 Power and IR drop
----------------------

Power rises with the clock. The grade's partition draws 24.15 mW on the
power-virus workload (21.99 mW at 1.0 GHz), of which its two SRAMs draw
12.25 mW by their view. The top counts the eight partitions as a fixed
193.2 mW (8 x 24.15 mW) and its own cells on top of that, 209.85 mW in all
(190.17 mW at 1.0 GHz). The IR split of section 10 is set again for the
grade with the same 2.4% at power-virus power in all: the partition's drop
grows with the SRAM current, and the top's has room.

========================================= =========== =========== ===========
Level                                     Limit at 1x 1.0 GHz     1.1 GHz
========================================= =========== =========== ===========
partition, M5 supply pins to cells        0.7%        0.538%      0.590%
top, bumps to partition supply pins       1.7%        1.106%      1.177%
========================================= =========== =========== ===========

The 1.0 GHz column gives release 1.1's drops against that grade's own limits
of 0.6% and 1.8%. Every figure rests on the SRAM's typical-only view and is an
estimate.

12.5 Constraints and configurations
-----------------------------------

Each mode file sets the period of ``clk`` (``core_period``) and sources the
level's shared constraints, so the grade has its own mode files
(``constraints/LEVEL_1100.MODE.sdc``) and no other constraint differs. The
grade's sign-off configurations, ``signoff/cpr_subcarrier_1100.toml`` and
``signoff/slioch_cpr_1100.toml``, include the grade's locked limits and are
written from release 1.1's by ``grade/grade_config.py``. The top's
configuration reads the partition's timing views from the partition's own
sign-off extraction, the files that the hand-off ships.

13. Release 1.3: power recovery at 1.0 GHz
==========================================

Release 1.3 takes power out of the 1.0 GHz grade and replaces release 1.1 in
the same chip. The function, the register map, the ID register
(0x4350_5202), the estimate loop of 9 cycles and the one-cycle unwrap are
release 1.1's, and every target of sections 6 to 11 holds. The outline,
pins, layers, partition and SRAM places and bumps are release 1.1's, and
``make lp-dropin`` compares them. The mean ``clk`` arrival is not release
1.1's (section 13.4).

13.1 Goals
----------

Power is judged on the locked bench's workload run (random 16-QAM on every
subcarrier at full rate), in the same window and at the typical corner as
release 1.1. The SRAMs' power is set by their typical-only view, so each
goal takes a tenth of the logic's share at its level.

=========================================== ============= =========== ===================================
Figure                                      Release 1.1   Goal        Derivation
=========================================== ============= =========== ===================================
partition ``power_mw``                      22.00 mW      20.90 mW    22.00 less a tenth of 10.84 mW of
                                                                      logic (SRAMs 11.16 mW)
top's own cells, ``power_mw`` less          14.97 mW      13.47 mW    a tenth of 14.97 mW
``macro_power_mw``
hierarchy, top's ``power_mw``               190.17 mW     180.7 mW    8 x 20.90 + 13.47 mW
=========================================== ============= =========== ===================================

The top counts each partition at the ``power_mw`` that the release's own
partition run measured (design review P1), written into its configuration
by ``lp/lp_config.py``. Release 1.1's top counted a fixed 21.9 mW.

13.2 Fixes
----------

Release 1.1's sign-off power was taken apart by kind and unit before the
release's first layout (run r18). The fixes below went in, in this order;
the first three and the last are settings of ``GRADE=lp``, and the two rings
are ``lp/rtl.patch`` on a copy of release 1.1's patched sources.

1. RVT scan flops at both levels, and RVT cells in synthesis beside LVT and
   SLVT, with ``repair_timing -recover_power`` after the partition's tree
   and the top's setup repair.
2. The top's 20 ps hold margin only on paths into partition pins (P2).
3. The phase delay as a ring of 40 words. Five group gates open while the
   write pointer is in their eight words, and each word has a gate on its
   group's clock, so a cycle clocks one word of 6 bits, not 240 bits.
4. The estimator's window as a ring of eight rows, each behind a clock gate
   that opens at the pointer and during reset, read at the pointer.
5. RVT clock buffers and leaf clusters of up to 100 sinks within 70 um in the
   partition's tree, which cut it from 185 to 72 buffers.

Each ring keeps its unit's cycle behaviour at its ports from reset. ``make
lp-proof`` proves each equal to release 1.1's unit by bounded model checking
over 50 cycles (phase delay, more than its 40) and 24 cycles (window, more
than its 8), and by k-induction for any number of cycles, with invariants
that tie each ring word or row to the reference's stage at the same age.
The proofs run at narrowed data widths (2 phase bits, 2 angles), since every
bit and angle takes the same path. ``make lp-proof-bad`` sees four wrong
copies fail every job.

13.3 Results
------------

The figures are the release's whole sign-off runs (run r19) against
release 1.1's (run r17).

================================ =========== =========== =========== ===========
Kind, mW                         Partition   Partition   Top's own   Top's own
                                 1.1         1.3         1.1         1.3
================================ =========== =========== =========== ===========
SRAMs                            11.165      11.160      \-          \-
sequential                       5.078       4.471       6.371       4.161
combinational                    3.594       3.363       0.974       1.000
clock tree and gates             1.510       1.136       2.107       1.593
repair buffers                   0.321       0.519       3.924       4.587
hold buffers                     0.332       0.185       1.590       0.386
total                            22.000      20.834      14.966      11.727
================================ =========== =========== =========== ===========

Leakage is in each kind (0.275 and 0.266 mW in the partition, nearly all the
SRAMs'). By unit, the partition's angle array fell from 6.25 to 5.84 mW and
its phase delay from 0.49 to 0.13 mW; the top's window fell from 4.26 to
2.09 mW and its adder tree from 2.47 to 1.91 mW. The hierarchy draws
178.40 mW (8 x 20.834 + 11.727) against 190.17 mW.

================================ ======================== ========================
Figure                           Release 1.1              Release 1.3
================================ ======================== ========================
hold buffers, partition          947                      602
hold buffers, top (into          5,033 (408, 1,469, 788,  1,115 (389, 74, 62, 590)
partitions, scan, outputs, data) 2,368)
setup slack at SS, partition     +45.5 ps                 +30.3 ps
hold slack at FF, partition      +9.2 ps                  +9.8 ps
IR drop, partition VDD / VSS     0.538% / 0.378%          0.537% / 0.419%
================================ ======================== ========================

The top's slack, IR drop and SLVT share are in run r19 and the README.

13.4 Clock insertion delay
--------------------------

The chip's tree is balanced to release 1.1's mean ``clk`` arrival at the
top's registers, 421.1 ps (SS), 304.4 ps (TT) and 236.3 ps (FF), and release
1.3 was to keep each within 5 ps (design review P3). Its window's eight
gated branches of 180 flops each make the tree builder balance every other
branch later, and the tree came out 15.7, 12.7 and 10.9 ps later. An SLVT
tree came out 30.8, 16.1 and 7.3 ps early, and a delay at the root grows
with the corner as an LVT tree does, so no tree tried met all three corners
(run r19). The release is not a drop-in for the clock tree: its hand-off
says so and gives the figures, and the chip's tree must be balanced to
release 1.3's own (doc/integration.rst, section 11). The miss stands in
signoff/pending under ``lp-dropin-clock-arrival``, a row that covers the
three ``clk`` arrival items. ``make lp-dropin`` reports them as listed and
passes, and it fails on any other item that differs, and on the row once
none of the three misses.

13.5 Test modes and timing exceptions
-------------------------------------

The power of the scan shift and memory BIST modes was read from both
releases' final netlists at the typical corner, by the method of run r09b
(``make lp-mode-power-1.1`` and ``make lp-mode-power``, run r21): random bits
shifted through all 38 chains at 50 MHz, and the 656 cycles of a March C-
run on all sixteen SRAMs.

=============================== ============ ============ ============ ============
Level, mW                       shift 1.1    shift 1.3    mbist 1.1    mbist 1.3
=============================== ============ ============ ============ ============
one partition                   1.454-1.470  1.398-1.410  16.052       15.232
its two SRAMs                   0.80         0.80         11.06        11.06
top's own cells                 1.172        1.110        7.121        4.991
block                           12.865       12.349       135.537      126.847
=============================== ============ ============ ============ ============

The BIST figure falls most at the top (2.13 mW), whose window release 1.1
clocks in every cycle as a shift register and release 1.3 one row at a
time. Both tops have pins that the dump does not annotate (93.5% of release
1.1's pins annotated, 95.8% of release 1.3's; 97.7% and 98.3% in the
partitions).

The top keeps release 1.1's 17 exceptions (section 11.1), and each covers
the same endpoints in both releases but one: the bound on ``rst_n`` in
``shift`` reaches 1,920 endpoints in release 1.3 against 649 in release 1.1
(597 in release 1.0, and 52 of the monitor's registers in release 1.1). Its
hold false path covers the same 1,920, so the sign-off counts 5,038 excepted
endpoints against 2,496. ``make lp-reset-reach`` lists the bound's endpoints
by unit in sta from each release's hand-off constraints at SS, and checks
the count against the sign-off's (run r21):

=================================== ============ ============
Unit                                Release 1.1  Release 1.3
=================================== ============ ============
``u_estimator.u_window``            428          1,699
``u_estimator``, other units        28           28
``u_regfile`` and its monitor       173          173
``u_mbist``                         17           17
reset synchronizer and top's cell   3            3
total                               649          1,920
=================================== ============ ============

Every row of the window's ring loads zeros while ``rst_n`` is low, so the
reset reaches the D pins of all eight rows and the enable pins of their
eight clock gates (1,271 endpoints more, 8 of them enable pins), where
release 1.1's shift register took zeros at its first stage only. As in release 1.0, ``scan_en`` at 1 selects the scan
input of each reached flip-flop while shifting, and in ``shift`` the
window's gates are opened by ``scan_en``, so neither the bound nor the
missing hold check changes what a chain captures.

14. Release 1.4: spare cells and a metal-programmable revision
==============================================================

Release 1.4 is release 1.3 with islands of spare cells at both levels and
with the revision fields built from kept tie cells, so that a later change
of function can be made in metal alone. It does what release 1.3 does and
drops in for it in outline, pins, layers, partition and SRAM places, bumps
and mean ``clk`` arrival. Both levels are made by change order on release
1.3's routed databases, so release 1.3's cells, clock tree, timing and power
stay as signed off.

14.1 Spare islands
------------------

An island holds fourteen cells, all RVT: two scan flops of the design's kind
(SDFHx1), two inverters (INVx2), two NAND2, two NOR2, an AOI22, an OAI21, an
XOR2, a buffer of drive 4 and a TIEHI and TIELO pair. The NAND2 inputs hold
at the TIEHI and every other input, the flops' clock, data, scan input and
scan enable included, at the TIELO. A spare therefore draws leakage only,
adds no clock sink and stays off the scan chains. Islands are named
``islandNN`` and their cells ``spareNN_ROLE`` (``spare07_nand1``).

``spare/islands.py`` places the islands on release 1.3's final layout by
unit (``spare/units.toml``), first where the control units' registers lie,
then on a grid over the rest, then in the top's channels beside each
partition's distance and phase pins, and last among the control registers
farthest from any island (run r22). Every register of a control unit must
lie within 20 um of an island and every other register within 40 um,
measured as a Manhattan distance between centres:

==================== ========= =====================================================
Level                Islands   Control units
==================== ========= =====================================================
partition            24        deskew and re-skew pointers, configuration and
                                enable registers, the SRAM wrappers' BIST
                                multiplexers and comparators, phase-delay control
top                  32        register port, register file and monitor, unwrap,
                                BIST controller, TAP, configuration registers
==================== ========= =====================================================

Spares are no function. The size tables and utilization figures give them
apart from the design's cells (``make spare-size``), and they do not count
toward the size estimate of section 9.2. The outline stays the one frozen at
RTL freeze.

A later change that uses a spare flop takes its clock from a leaf net of
the clock and clock gate that the changed logic needs, chosen by name. A net
that drives a partition's ``clk`` pin runs early by the partition's
insertion delay and is never used, and neither is a gated word clock of the
delay lines for an ungated register (design review SP1). The spare list of
the hand-off gives for each island the nearest ungated leaf net of ``clk``,
``rp_clk`` and ``tck`` and its distance.

14.2 Revision fields
--------------------

The revision byte ``ID[7:0]`` (0x02) and the version field of the TAP's
IDCODE (bits 31:28, 0x1) come from tie pairs, one TIEHI and one TIELO for
each bit side by side, with the bit's net on the cell that gives its value.
A later metal-only change moves the nets of the bits that change. The pairs
are the module ``cpr_tie_pair``, instantiated as ``u_regfile.u_revision_tieK``
and ``u_tap.u_version_tieK``, and written as the cells ``NAME_high`` and
``NAME_low``. ``spare/rtl.patch`` adds them to a copy of release 1.3's
patched sources, and the values read stay 0x4350_5202 and 0x1000_1001.

Synthesis reads each pair as a black box, so no constant folds through the
revision fields, and ``spare/tie_pairs.py`` writes the two cells in its
place. The top's change order copies the cones of ``u_regfile.hold_q[7:0]``
and ``u_tap.dr_shift[31:28]`` from that netlist, with the tie cells and
their twins, and sweeps the cells of release 1.3's cones that then drive
nothing (design reviews SP2 and SP3). ``make spare-revision`` moves each of
the twelve bit nets to the other cell of its pair in a copy of the final top
netlist and sees an ``ID`` read and an IDCODE scan return exactly that bit
changed. ``make spare-revision-bad`` folds the term of ``ID[0]`` into the
read multiplexer and sees that bit's copy fail.

14.3 Change orders
------------------

Each level's change order starts from release 1.3's routed database, holds
every start cell where it is, places the new cells in the free sites near
their targets, routes the new and touched nets incrementally, fills,
extracts and writes the DEF, GDS, netlist and views
(``flow/spare/change_order.tcl``, ``flow/spare/final.tcl``). Its
``[frozen]`` table keeps placement, clock tree, pins, pin order, outline and
ports against release 1.3's final DEF. The spare flops, whose clock pins are
tied low, and the top's 71 swept cells are its exceptions, listed by name
in ``spare/frozen.toml``. The goals come from the estimate of run r22:

=================== ============ =========== ============ ===========
Figure              Partition    Goal        Top          Goal
=================== ============ =========== ============ ===========
cells added         336          340         607          640
cells removed       0            0           71           80
cells moved         0            0           0            0
cells resized       0            0           0            0
nets rerouted       89           100         547          600
=================== ============ =========== ============ ===========

14.4 Results
------------

Release 1.4 is judged with release 1.3's limits and goals, and the top
counts each partition at release 1.4's own partition figure. The figures
below are the whole sign-off runs of run r23 against release 1.3's.

================================== ============= ============= ============= =============
Figure                             Partition 1.3 Partition 1.4 Top 1.3       Top 1.4
================================== ============= ============= ============= =============
setup slack at SS                  +30.3 ps      +30.3 ps      +51.3 ps      +50.4 ps
hold slack (worst corner)          +9.8 ps       +9.8 ps       +2.6 ps       +2.6 ps
power, power-virus workload        20.834 mW     20.835 mW     178.40 mW     178.40 mW
top's own cells                                                11.727 mW     11.730 mW
IR drop VDD / VSS                  0.537/0.419%  0.537/0.419%  1.016/0.884%  1.016/0.885%
placed cells, spares included      14,378        14,714        19,891        20,439
================================== ============= ============= ============= =============

Flat timing across the hierarchy meets setup by 30.3 ps at SS and hold by
2.6 ps at FF in every mode, and skew across the hierarchy is 37.6 ps at SS
and 28.7 ps at FF. The SLVT share is 6.2% of the hierarchy with the spares
counted and 6.4% without. The mean ``clk`` arrival at the top's registers is
436.96 ps (SS), 317.24 ps (TT) and 247.26 ps (FF), within 0.2 ps of release
1.3's, and ``make spare-dropin`` finds outline, pins, layers, places and
bumps unchanged. The top keeps release 1.3's 17 exceptions. The bound on
``rst_n`` in ``shift`` reaches 1,924 endpoints against 1,920: four copied
read-multiplexer gates (AO332) hold a revision bit of value 0 on B2 at a
TIELO cell, so the timer ends the reset's paths at their B1 pins. With the
bound's hold false path, the sign-off counts 5,046 excepted endpoints
against 5,038.

The spares take 2.3% of each level's design cells (336 of 14,378 in the
partition, 448 of 19,991 at the top) and raise utilization from 52.34% to
53.19% in the partition and from 17.63% to 17.95% at the top. Every
register of a control unit lies within 10.2 um of an island and every other
register within 18.1 um (``make spare-distance``, run r23). The islands in
the top's channels have no ungated clock leaf nearer than 7 um, and most
are more than 60 um from one.

15. Release 1.5: the first metal-only change
============================================

Release 1.5 is release 1.4's top with a sticky slip flag in ``STATUS[2]``,
revision 0x03 in ``ID`` and version 2 in the IDCODE. It is built from spare
cells and metal alone on release 1.4's routed top, so every base layer of
release 1.4 is used again and only metal and via masks are made. The
partition is release 1.4's, unchanged, and keeps its own sign-off
configuration. The top signs off with ``signoff/slioch_cpr_metal.toml``,
which ``metal/metal_config.py`` writes from release 1.4's configuration and
``metal/frozen.toml``. It drops in for release 1.4 in outline, pins,
layers, places, bumps and mean ``clk`` arrival.

15.1 Function
-------------

Firmware that polls ``SLIPS`` misses no slip only if it reads at least once
in 65,536 slips. The flag tells in one read whether a slip has been counted
since the flag was last cleared. The fields that change are given below.

============================= ============= ==================================================
Field                         Reset         Behaviour
============================= ============= ==================================================
``STATUS[2]`` ``SLIP_SEEN``   0             set at the ``clk`` edge at which ``SLIPS`` counts
                                            a window, cleared by ``rst_n`` and by a write of
                                            ``STATUS`` with write data bit 2 at 1, at that
                                            write's core access
``ID``                        0x4350_5203   revision 0x03 in bits 7:0
IDCODE                        0x2000_1001   version 2 in bits 31:28
============================= ============= ==================================================

At an edge that both sets and clears the flag, the set wins, so that no
slip goes unseen. A write with bit 2 at 0 leaves the flag as it is, and
``rp_rst_n`` alone keeps it. A read returns the flag as it stands at the
read's core access edge. A read at the setting edge therefore returns the
value before it, and a slip between the core access and ``rp_ack`` does not
change the value returned (design review MC1). The other bits of ``STATUS``
stay read-only, and every other register, port and timing of release 1.4 is
unchanged. A memory BIST run holds every window invalid, so it never sets
the flag.

``metal/rtl.patch`` applies the change to a copy of release 1.4's patched
sources (``make metal-src``). The monitor brings out ``slip_event_q``, the
register file holds the flag (``slip_seen_q``) and reads it as bit 2 of
``STATUS``, and the tie pairs of ``ID[0]`` and IDCODE bits 28 and 29 drive
the bits from their other cells. The testbench patch ``metal/tb.patch``
applies to the same copy, and the locked testbench stays byte for byte.
Its tests cover every row above: ``slip_flag`` (a read at and one edge
after the setting edge), ``flag_clear``, ``flag_set_wins``,
``flag_write_zero``, ``flag_resets`` (each reset alone in traffic, with a
``STATUS`` read in the first cycle after it), ``flag_read_hold`` (a slip
between a read's core access and ``rp_ack``) and ``identifiers``. They run
on the patched RTL and on release 1.5's final netlist. The sign-off's
equivalence checks cover the patched RTL and the final netlist.

15.2 Change order
-----------------

The change order (``flow/metal/change_order.tcl``) opens release 1.4's
routed and filled top database and changes connections only. Each of the
426,073 components of release 1.4's top, fill, tap and tie cells included,
keeps its master, name and place, and the script fails where one differs.
No layout from synthesis is made. ``flow/metal/connections.tcl`` makes the
connections, and ``flow/metal/final.tcl`` checks placement and the power
grid, writes the final database, netlist and parasitics and reports the
paths to the two new endpoints.

The registers around the change are named, but the nets that the flag's
logic reads are found by their logic function in release 1.4's final
netlist (``metal/query.py``, ``make metal-query``). The netlist is
simulated on 1,024 random patterns with the Liberty function of each cell,
and the address register holds 0x03 or a value one bit from it in three
patterns of four, so that the decode is seen both ways. The wanted
functions are the core access (``access``), address 0x03, the write bit,
write data bit 2, ``slip_event_q`` and the ``clk``-domain reset that the
monitor's counts read. The gates take each of them inverted, so a net whose
patterns equal the inverse of a wanted function is a candidate, and among
equal candidates the one with a load nearest the island that reads it is
taken. The old next state of ``u_regfile.hold_q[2]`` is its D net.

The flag stands in island31, the island nearest the monitor's event
register ``u_regfile.u_monitor.slip_event_q``, so that the ``clk`` leaf that
it joins grows least. The decode and the read term stand in island01, the
island nearest the read multiplexer of ``u_regfile.hold_q[2]``. The logic
is the following.

::

   flag next  = rst_n & (slip_event | (flag & !clear))
   clear      = access & write & (address == 0x03) & write_data[2]
   read term  = access & (address == 0x03) & flag

The spare cells that build it are listed below.

================= ========= ==================================================
Cell              Master    Function
================= ========= ==================================================
``spare31_dff0``  SDFHx1    flag register, its QN gives the inverted flag
``spare31_inv0``  INVx2     flag
``spare31_nand0`` NAND2x1   NOT (flag AND NOT clear)
``spare31_aoi22`` AOI22x1   flag next state, with the reset in the data path
``spare01_nor0``  NOR2x1    ``access`` AND address 0x03
``spare01_nor1``  NOR2x1    write AND write data bit 2
``spare01_nand0`` NAND2x1   NOT clear
``spare01_inv0``  INVx2     NOT (``access`` AND address 0x03)
``spare01_inv1``  INVx2     inverted old next state of ``hold_q[2]``
``spare01_oai21`` OAI21x1   old next state OR read term, to the D pin of
                            ``hold_q[2]``
================= ========= ==================================================

Synthesis merged ``access``, the load enable of the read-data register,
into the multiplexer gates of each bit, so no net carries read-data bit 2
ahead of the enable. The read term therefore holds ``access`` itself and
joins the next state of ``hold_q[2]`` at its D pin (design review MC1). In
a read of ``STATUS`` the old next state of bit 2 is 0, because release 1.4
reads 0 there, and outside an access the term is 0 and the register keeps
its value.

The flag's clock pin leaves its island's TIELO for ``clknet_leaf_107_clk``,
the ungated ``clk`` leaf that clocks the monitor's event registers. It is
chosen by name, as the net on the clock pin of ``slip_event_q``. The flag's
set input comes from that register, so the path that sets it starts and
ends on one leaf, and the net is neither a partition's ``clk`` pin net nor a
gated clock (design review SP1). The flag's scan enable and scan input stay
on island31's TIELO, so it is off the scan chains and no pattern loads or
unloads it. Its reset is in its data logic, from the ``clk``-domain reset
net that the monitor's counts read. The estimate expects setup and hold of
both new endpoints to be met at SS and FF with the connections alone, so
no spare buffer or inverter pair is used.

The revision nets move to the other cell of their tie pairs, as listed
below.

=============== ===================================== ====================================== ========
Bit             From                                  To                                     Value
=============== ===================================== ====================================== ========
``ID[0]``       ``u_regfile.u_revision_tie0_low``     ``u_regfile.u_revision_tie0_high``     0 to 1
IDCODE[28]      ``u_tap.u_version_tie0_high``         ``u_tap.u_version_tie0_low``           1 to 0
IDCODE[29]      ``u_tap.u_version_tie1_low``          ``u_tap.u_version_tie1_high``          0 to 1
=============== ===================================== ====================================== ========

The change touches fifteen nets of release 1.4 and adds ten. The eight
that lose a pin (the three revision nets, the old next state of
``hold_q[2]`` and the two islands' tie nets) lose their wires and are
routed again with the new nets. The seven that only gain a pin keep their
wires, and the router adds the new branches to them, so the ``clk`` leaf
keeps every one of its wires. The router works on M2 to M7, the top's
signal layers, and may redraw neighbours. The estimate (``make
metal-estimate``) lists the layers of every touched net and of every
neighbour with wires inside the boxes of the new wires. Together they reach
M1 to M7 and V1 to V6, so the router keeps the top's layers, and M8 and M9
with V7 to V9 are
kept (design review MC4). The layer-by-layer comparison of release 1.4's
and release 1.5's GDS gives the masks below.

========= ==============================================================
Masks     Layers
========= ==============================================================
changed   M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
kept      M1, V7, M8, V8, M9, V9 and every base layer
========= ==============================================================

In scan shift the flag's data input stays live, with the register port's
address, write and write-data registers in its cone, which shift on
``rp_clk``. The top's configuration lists that crossing for ``shift``
alone, because the flag is off the chains, nothing that shift loads depends
on it, and ``rst_n`` clears it before functional use. In ``func`` and
``mbist`` the clear decode stays qualified by the request synchronizer, as
the register file's writes are (design review MC2). No other timing
exception is added.

15.3 Checks
-----------

The ``[frozen]`` table of the top's configuration starts from release 1.4's
final top DEF and keeps base layers, placement, pins, pin order, outline,
ports and clock tree, and the layers V7, M8, V8, M9 and V9. Its one
exception is ``spare31_dff0``, which becomes a sink of the ``clk`` tree.
Its goals are no cell added, removed, moved or resized and at most 40 nets
rerouted, from the estimate's 25 nets at release 1.4's ratio of redrawn to
touched nets (1.34). The release's own targets are listed below, each with
its bad input where it has one.

================================ ==============================================================
Target                           Check
================================ ==============================================================
``metal-estimate``               spare cells by island, touched nets and neighbours with their
                                 layers, and slack of the new endpoints at SS and FF, from
                                 release 1.4's database before the change order
``metal-signoff``                whole sign-off of the top, ``[frozen]`` and the crossing in
                                 ``shift`` included, with release 1.4's limits and goals
``metal-own-checks``, ``-bad``   scan structure and shift, four-state simulation, memory BIST
                                 on the netlist, SLVT share, estimate loop, and flat timing
                                 and skew across the hierarchy
``metal-revision``, ``-bad``     ``ID`` and IDCODE of the final netlist against 0x4350_5203
                                 and 0x2000_1001, a folded ``ID[0]`` as bad input
``metal-distance``, ``-bad``     spare distances on the islands that keep all their cells
``metal-list``                   spare list with the used cells marked
``metal-masks``, ``-bad``        mask layers that changed, a base cell moved by one site as
                                 bad input
``metal-dropin``, ``-bad``       outline, pins, layers, places, bumps and mean ``clk`` arrival
                                 against release 1.4
``handoff-metal``                hand-off of the release in ``build/handoff_metal``
================================ ==============================================================

The scan-structure check and the test view accept the flag flop, named by
``SCAN_FLAG_FLOP``, off the chains only with its scan enable and scan input
tied low, and keep the full rule for every other spare flop (clock, data,
scan input and scan enable tied low). In ``metal-own-checks-bad`` both fail
on a copy with the flag's scan enable on ``scan_en``, and the structure
check also fails on the release's netlist with the flag not named. The
four-state check reads the expected IDCODE from ``CHECK_TOP_IDCODE``, whose
default of 0x1000_1001 leaves releases 1.0 to 1.4 as they were (design
review MC3). The test view names the flag as an unscanned flop with its
clock.

The drop-in check compares the mean ``clk`` arrival at the top's registers
with release 1.4's 437.0 ps at SS, 317.2 ps at TT and 247.3 ps at FF,
within 5 ps, beside outline, pins, layers, places and bumps. Release 1.5
is judged with release 1.4's limits and goals (power, IR drop, timing in
every mode at SS and FF, skew and SLVT share), and the top counts each
partition at release 1.4's partition figure. Hold at FF in every mode and the arrival check cover the
other sinks of the leaf that gains the flag.

15.4 Results
------------

Figures are given in the release notes, section 2.

16. Release 1.6: repair of the top's RTL
========================================

Release 1.6 is release 1.5 with the top's RTL as sections 2, 6.3 and 7 give
it: the top passes ``N_ANGLES`` and ``DIST_W`` to every partition, the
memory BIST controller takes its reset from the first of the partitions'
two reset pipeline registers, and ``bist_active`` falls two cycles before
busy. Every earlier release carries the three faults that these mend
(release notes, section 1.1). The partition is release 1.4's, unchanged,
and built at ``N_ANGLES`` = 20, so the top is built at 20 as well, and its
synthesis stops unless every partition instance carries the partition's
defaults.

The top is a change order on release 1.5's routed top. It copies the new
next-state logic of the changed registers from the new top's netlist, adds
and removes only those cells, moves no cell of release 1.5 and adds no
register, so the clock tree and scan chains are release 1.5's. It signs off
with ``signoff/slioch_cpr_fix.toml``, which ``fix/fix_config.py`` writes
from release 1.5's configuration and ``fix/frozen.toml``, with release
1.5's limits and goals, a ``[frozen]`` table against release 1.5's final
DEF and the change order's own estimate as the goals of cells added,
removed, moved and resized and of nets rerouted. It drops in for release
1.5 in outline, pins, layers, places, bumps and mean ``clk`` arrival, within
5 ps. ``ID`` and the IDCODE read as in release 1.5. Figures are given in the
release notes, section 1.
