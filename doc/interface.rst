.. ===========================================================================
.. interface.rst : ports, registers and access rules of Slioch-CPR
.. ===========================================================================

=====================
Slioch-CPR interfaces
=====================

1. Top-level ports
==================

The ports of ``slioch_cpr`` are listed below by interface. Subcarrier k uses
bits 64k to 64k+63 of each symbol bus and bit k of each valid bus.

================ ====== ======= ======== ====================================================
Port             Dir    Width   Clock    Function
================ ====== ======= ======== ====================================================
``clk``          in     1       \        core clock, 1.0 GHz or 1.1 GHz by grade
``rst_n``        in     1       async    core reset, active low
``rx_valid``     in     8       clk      symbol word valid, one bit per subcarrier
``rx_data``      in     512     clk      four symbols per subcarrier
``tx_valid``     out    8       clk      derotated word valid
``tx_data``      out    512     clk      derotated symbols, 0 when not valid
``rp_clk``       in     1       \        register port clock, 100 MHz
``rp_rst_n``     in     1       async    register port reset, active low
``rp_req``       in     1       rp_clk   access request
``rp_write``     in     1       rp_clk   1 for a write
``rp_addr``      in     8       rp_clk   word address
``rp_wdata``     in     32      rp_clk   write data
``rp_ack``       out    1       rp_clk   acknowledge
``rp_rdata``     out    32      rp_clk   read data, valid while ``rp_ack`` is 1
``tck``          in     1       \        test clock, 50 MHz at most
``trst_n``       in     1       async    test reset, active low
``tms``          in     1       tck      test mode select
``tdi``          in     1       tck      test data in
``tdo``          out    1       tck      test data out, changes on the falling edge
``test_mode``    in     1       static   1 in scan test
``scan_en``      in     1       static   1 while scan chains shift
``scan_in``      in     38      shift    scan chain inputs
``scan_out``     out    38      shift    scan chain outputs
================ ====== ======= ======== ====================================================

The block is built in two speed grades of one function, with ``clk`` at
1.0 GHz (release 1.1) and at 1.1 GHz (release 1.2, a period of 0.909 ns).
``rp_clk`` and ``tck`` are the same in both. A figure given in cycles of one
clock holds for both grades. Where a figure counts ``clk`` cycles against
``rp_clk`` or ``tck``, or is given in ns, the value of each grade is given.

Input and output timing is given in the next table. Delays count from the
mean clock arrival at the block's registers and are the same in both grades.

================================== ============= ==============
Ports                              Input delay   Output delay
================================== ============= ==============
``rx_valid``, ``rx_data``          400 ps        \
``tx_valid``, ``tx_data``          \             450 ps
``rp_*``                           5 ns          5 ns
``tms``, ``tdi``, ``tdo``          5 ns          5 ns
``scan_in``, ``scan_out`` (shift)  10 ns         10 ns
================================== ============= ==============

2. Symbol stream
================

A word is taken in every cycle in which its ``rx_valid`` bit is 1. There is no
back-pressure. The same word leaves on ``tx_data`` exactly 67 cycles later with
``tx_valid`` set, derotated by the estimate of its own time, unless one of the
events below made it invalid. In a cycle in which ``tx_valid`` is 0, that
subcarrier's 64 bits of ``tx_data`` are 0.

A word leaves with ``tx_valid`` = 0 when any of the following holds:

* its subcarrier's ``ENABLE`` bit, as the partition's ``cfg_enable`` pin
  carries it, was 0 in the cycle in which the word was driven (section 4.3)
* the partition's port register took a new ``DESKEW`` or ``ENABLE`` value of
  its subcarrier 1 to 62 cycles after the word was driven (section 4.3)
* it was driven in cycles E - 58 to E + 656, where E is the edge that
  first sampled the start request of a memory BIST run (section 6)
* ``rst_n`` was asserted while it was inside the block, unless it leaves at
  one of the first three ``clk`` edges after ``rst_n`` falls. The partitions
  see the reset through two pipeline registers and their port register, so
  those words leave valid with correct data, and ``tx_valid`` is 0 from the
  fourth edge.

3. Register port
================

3.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake,
synchronous to ``rp_clk``:

1. The host raises ``rp_req`` with ``rp_write``, ``rp_addr`` and, for a write,
   ``rp_wdata``, and holds them until ``rp_ack`` rises.
2. The block carries out the access and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid from the same edge and stays valid while ``rp_ack``
   is 1.
3. The host lowers ``rp_req``.
4. The block lowers ``rp_ack``. The host may raise the next request once it
   sees ``rp_ack`` low.

The request crosses into the core as a synchronized level, with address and
data held by it. The acknowledge returns the same way. ``rp_ack`` rises at
the third ``rp_clk`` edge after the edge that samples ``rp_req`` high, and
falls at the third edge after the edge that samples it low, while ``rst_n``
is high. ``rp_rdata`` is loaded at the edge at which ``rp_ack`` rises. After
a write it holds the register's value from before the write. ``rp_rst_n``
clears ``rp_ack`` and ``rp_rdata`` to 0 at the first ``rp_clk`` edge after
it falls.

The core carries out the access at the third rising edge of ``clk`` after
the ``rp_clk`` edge that samples ``rp_req`` high. A read returns the
registers as they stand at that edge, before the edge updates them, and a
write takes effect at it (edge A of section 4.3). For a request raised at an
``rp_clk`` falling edge in ``clk`` cycle r, the access takes place in cycle
r + L, at the edge that ends that cycle. The sampling edge comes 5 ns after
the request, which is 5 ``clk`` cycles at 1.0 GHz and 5.5 at 1.1 GHz. The
next table gives L for each grade.

=================================== ============ ============
Figure                              1.0 GHz      1.1 GHz
=================================== ============ ============
``clk`` period                      1.000 ns     0.909 ns
L, request to core access           7 cycles     7 or 8 cycles
=================================== ============ ============

Because ``rp_clk`` and ``clk`` are asynchronous, L depends on the phase of
one against the other. At 1.0 GHz every read has L = 7 while ``clk`` runs at
exactly ten times ``rp_clk``. At 1.1 GHz L is 7 or 8 with the phase, and it
can change from one read to the next as the phase drifts, so a host must
allow for either.

3.2 Register map
----------------

The registers are 32 bits wide at word addresses. A read of an unmapped
address returns 0. A write to an unmapped or read-only address is ignored and
acknowledged like any other.

======= ============ ==== ================ ===============================================================
Address Name         Type Reset            Contents
======= ============ ==== ================ ===============================================================
0x00    ``ID``       RO   0x4350_5202      block identifier, [7:0] revision (0x01 in release 1.0, 0x03 in
                                           release 1.5)
0x01    ``CONFIG``   RO   0x0000_1406      [15:8] N_ANGLES, [7:0] DIST_W
0x02    ``ENABLE``   RW   0x0000_00FF      [7:0] subcarrier enable, bit k for subcarrier k
0x03    ``STATUS``   RO   0x0000_0000      [0] BIST busy, [1] BIST done, [2] ``SLIP_SEEN``, cleared by
                                           writing 1 (1.5), [31:16] BIST fail flags
0x04    ``PHASE``    RO   0x0000_000A      [6:0] current phase word {q, b}, [31] phase valid
0x05    ``SCRATCH``  RW   0x0000_0000      [31:0] free for software
0x06    ``UNWRAP``   RO   0x0000_0000      [15:0] windows in which the unwrap stepped q up, [31:16] down (1.1)
0x07    ``SLIPS``    RO   0x0000_0000      [15:0] windows whose resolved step was at least N/4 angles (1.1)
0x08+k  ``DESKEW``   RW   0x0000_0000      [5:0] deskew of subcarrier k in cycles, 0 to 40
======= ============ ==== ================ ===============================================================

The reset values and the ``PHASE`` field above are those of ``N_ANGLES`` =
20. At any N, ``CONFIG[15:8]`` reads N, and ``PHASE`` holds {q, b} in bits
PHASE_W-1 to 0, with b in the low IDX_W bits, and resets to b = N/2 rounded
down and q = 0 (doc/specification.rst section 2).

A value of bits [5:0] above 40 written to ``DESKEW`` is stored as 40. Bits
[31:6] are ignored, so 0x41 stores 1. The range of 40 cycles is 40.0 ns at
1.0 GHz and 36.4 ns at 1.1 GHz. A subcarrier at full rate runs at 2.0 GBd in
the 1.0 GHz grade and at 2.2 GBd in the 1.1 GHz grade. Both grades read
0x4350_5202 from ``ID``, because it names the revision of the function,
which they share, and a grade is told by its part number. Release 1.5
changes the function and reads 0x4350_5203. Bits that the table does not
name read as 0 and ignore writes. The rows marked 1.1 were added in release
1.1 (section 3.4), and the field marked 1.5 in release 1.5 (section 3.5).
Releases 1.0 to 1.4 read 0 in ``STATUS[2]`` and ignore writes to it. In
release 1.5 a write of ``STATUS`` with bit 2 at 1 clears ``SLIP_SEEN``, and
the other bits of ``STATUS`` ignore writes. Fail flag 16 + 2k + m belongs to
partition k, with m = 0 for SRAM A (deskew line) and m = 1 for SRAM B
(re-skew line).

3.3 Requests that meet
----------------------

The outcome of each case in which accesses or events meet on one register or
resource is given below.

===================================================== =============================================================
Case                                                  Outcome
===================================================== =============================================================
Write then read of one address, back to back          the read returns the written value
Read then write of one address, back to back          the read returns the value before the write
Write of ``DESKEW`` or ``ENABLE`` in traffic          section 4.3
``rst_n`` asserted before the core acknowledges       the access waits and is carried out at edge 2 of
                                                      doc/specification.rst section 6.3, which is edge A of
                                                      section 4.3, on the register's reset value (a write lands, a
                                                      read returns the reset value); the partitions leave reset in
                                                      cycle 4, so a ``DESKEW`` or ``ENABLE`` value written then
                                                      reaches their port registers at s = 5, and the change drops
                                                      the word driven in cycle 4
``rst_n`` asserted after the core acknowledges        the handshake completes normally; a read returns the value
                                                      read before the reset; a write is lost, because the register
                                                      returns to its reset value
``rp_rst_n`` asserted during an access                ``rp_ack`` and ``rp_rdata`` clear at the first ``rp_clk``
                                                      edge after ``rp_rst_n`` falls; an access that the core
                                                      already carried out stays done, even if ``rp_ack`` never rose
``rp_req`` held high through ``rp_rst_n``             the request is sampled again after the reset, and the core
                                                      carries out the access then, a second time if it had already
                                                      carried it out; ``rp_ack`` rises once after the reset
Access in the first ``rp_clk`` cycle after a reset    carried out normally
Read of ``UNWRAP`` or ``SLIPS`` at the edge that       the read returns the count before the increment
increments the count
Read of ``STATUS`` at the edge that sets              the read returns the value before the edge
``SLIP_SEEN`` (1.5)
Slip counted between the core access of a ``STATUS``  the read returns ``SLIP_SEEN`` as it stood at the access
read and ``rp_ack`` (1.5)                             edge, and the next read returns 1
Slip counted at the core access edge of a ``STATUS``  ``SLIP_SEEN`` is 1 after the edge, because the set wins
write with bit 2 at 1 (1.5)                           over the clear
``rst_n`` asserted alone (1.5)                        ``SLIP_SEEN`` cleared, with the counts
``rp_rst_n`` asserted alone (1.5)                     ``SLIP_SEEN`` kept, with the counts
===================================================== =============================================================

3.4 Unwrap monitor
------------------

``UNWRAP`` and ``SLIPS`` were added in release 1.1. They count what the unwrap
of doc/specification.rst section 3.3 does, so that firmware can count possible
cycle slips and see a residual frequency offset. For a valid window with
estimate b* and the previous valid estimate b_last, the step delta = b* -
b_last is resolved as the unwrap resolves it: delta + N after a step up of q
(delta < -N/2), delta - N after a step down (delta >= N/2), and delta
otherwise, so that the resolved step lies in [-N/2, N/2).

``UNWRAP`` counts the valid windows with a step up in bits [15:0] and with a
step down in bits [31:16]. ``SLIPS`` counts the valid windows whose resolved
step is at least N/4 angles in either direction, 5 angles or 22.5 degrees at
N = 20. Tracking moves the estimate by 0 to 2 angles a window, so such a step
marks a possible cycle slip. A jump of more than N/2 angles is resolved the
wrong way by the unwrap, and is counted in ``SLIPS`` and in ``UNWRAP``.

The counts run free modulo 2^16, so that firmware takes the difference of two
reads. They are cleared only by ``rst_n``. Writes to both addresses are
ignored. The first valid window after ``rst_n`` has no earlier estimate and
counts nothing, and an invalid window counts nothing.

=========================================== ===========================================================
Event                                       Effect on the counts
=========================================== ===========================================================
Window whose estimate ``PHASE`` shows from  counted in cycle c + 2: a read whose core access takes place
cycle c                                     in cycle c + 2 or later returns it
Read whose core access takes place at the   returns the count before the increment
edge that increments the count
``rst_n`` asserted                          counts cleared; the next valid window counts nothing
``rp_rst_n`` asserted alone                 counts kept
Memory BIST run                             the estimate is held and no window is valid, so the counts
                                            hold; the first valid window after the run steps from the
                                            last estimate before it
=========================================== ===========================================================

A read requested at an ``rp_clk`` falling edge in cycle r has its core
access in cycle r + L (section 3.1). It sees the count of the window that
``PHASE`` shows from cycle c as the next table gives.

================= ========================= ====================================
Request in cycle  1.0 GHz                   1.1 GHz
================= ========================= ====================================
c - 5 or later    count includes the window count includes the window
c - 6             count before the window   includes the window if L = 8, count
                                            before it if L = 7
c - 7 or earlier  count before the window   count before the window
================= ========================= ====================================

3.5 Slip flag
-------------

Release 1.5 adds the sticky flag ``SLIP_SEEN`` in ``STATUS[2]``, so that one
read tells whether ``SLIPS`` has counted a window since the flag was last
cleared. Firmware that only polls ``SLIPS`` misses a slip when it reads less
often than once in 65,536 slips. The events that change the flag are given
below, and section 3.3 gives the outcomes where a slip meets an access or a
reset.

=========================================== ===========================================================
Event                                       Effect on ``SLIP_SEEN``
=========================================== ===========================================================
``SLIPS`` counts a window                   set at the edge at which the count moves (cycle c + 2 of
                                            section 3.4)
Write of ``STATUS`` with bit 2 at 1         cleared at the write's core access edge
Write of ``STATUS`` with bit 2 at 0         kept
Memory BIST run                             kept, because no window is valid while it runs
=========================================== ===========================================================

A read whose core access takes place in cycle c + 2 or later therefore
returns 1 for the window that ``PHASE`` shows from cycle c, as the count
does. A host that reads the flag as 1 clears it with a second access. A
slip counted between the read and the clearing write leaves the flag clear,
and only ``SLIPS`` shows it.

4. Partition interface
======================

4.1 Ports
---------

The partition ``cpr_subcarrier`` has the ports below. Every input and output
other than the clock and test pins has a port register. The inner edge faces
the center region, east for ``u_sc0`` to ``u_sc3`` and west for ``u_sc4`` to
``u_sc7``.

================== ====== ============================= ======= ==================================
Port               Dir    Width                         Edge    Function
================== ====== ============================= ======= ==================================
``clk``            in     1                             inner   core clock
``rst_n``          in     1                             inner   synchronous reset from the top
``cfg_enable``     in     1                             inner   subcarrier enable
``cfg_deskew``     in     6                             inner   deskew in cycles
``rx_valid``       in     1                             north   word valid
``rx_data``        in     64                            north   four symbols
``tx_valid``       out    1                             south   word valid
``tx_data``        out    64                            south   derotated symbols
``dist_valid``     out    1                             inner   distances valid
``dist``           out    N_ANGLES x DIST_W             inner   distance of angle b in bits 6b+5:6b
``phase_valid``    in     1                             inner   estimate valid
``phase``          in     PHASE_W                       inner   phase word {q, b}
``bist_active``    in     1                             inner   BIST owns the SRAMs
``bist_write``     in     1                             inner   BIST write strobe
``bist_read``      in     1                             inner   BIST read strobe
``bist_addr``      in     6                             inner   BIST address
``bist_data``      in     1                             inner   BIST data background
``bist_compare``   in     1                             inner   compare the read data
``bist_expect``    in     1                             inner   expected background
``bist_fail``      out    2                             inner   sticky fail, [0] SRAM A, [1] SRAM B
``test_mode``      in     1                             inner   scan test
``scan_en``        in     1                             inner   scan shift
``scan_in``        in     4                             inner   scan chain inputs
``scan_out``       out    4                             inner   scan chain outputs
================== ====== ============================= ======= ==================================

4.2 Estimate and symbol timing
------------------------------

The cycle relations of doc/specification.rst sections 4 and 5 hold at the
partition's ports: the distances of a word of aligned time t are at the
distance port in cycle t + 10, and the phase for that word is taken at the
phase port in cycle t + 23.

4.3 Configuration changes in traffic
------------------------------------

A partition samples its ``cfg_enable`` pin at the same edge as ``rx_valid``
and ``rx_data``. A word driven in cycle c is taken when ``rx_valid`` and
``cfg_enable`` are both 1 in cycle c, and it leaves valid in cycle c + 67
unless a change drops it.

A write of ``DESKEW`` k or ``ENABLE`` takes effect at the core edge that
raises the core's acknowledge (edge A). The partitions' ``cfg_*`` pins change
in cycle A + 1, and the partition's port register holds the new value from
cycle s = A + 2. Every partition takes a write of ``ENABLE`` in the same
cycle s. A partition that sees either value change clears both of its valid
lines at edge s + 1, together with the word passing from the deskew line to
the re-skew line at that edge. Every word of that subcarrier driven in cycles
s - 62 to s - 1 is then dropped, wherever it is in the pipeline. The next
table gives the place of each word at edge s + 1, with d the deskew before
the change.

===================== ============================================ ==============================
Word driven in cycle  Place at edge s + 1                          Outcome
===================== ============================================ ==============================
c >= s                on the pins, or not yet driven               taken under the new values
s - 1                 input port register, written into the        dropped
                      deskew line at that edge
s - d - 2 to s - 2    deskew line                                  dropped
s - d - 3             deskew line's output register, written into  dropped, its distances count
                      the re-skew line at that edge
s - 62 to s - d - 4   re-skew line                                 dropped, its distances count
c <= s - 63           re-skew line's output register, derotator    leaves in cycle c + 67, at
                      or output port register                      the latest in s + 4
===================== ============================================ ==============================

For ``ENABLE`` the words around the change therefore leave as the next table
gives. The pin carries the new value from cycle s - 1, so the word driven in
that cycle is the first one sampled with it, and it is dropped whichever way
the enable moves.

===================== ================================ ================================
Word driven in cycle  Enable rises (0 to 1)            Enable falls (1 to 0)
===================== ================================ ================================
c <= s - 63           not taken                        leaves valid in cycle c + 67
s - 62 to s - 2       not taken                        dropped
s - 1                 dropped                          not taken
c >= s                leaves valid in cycle c + 67     not taken
===================== ================================ ================================

With a valid word in every cycle, ``tx_valid`` of a subcarrier that is turned
on is 0 up to cycle s + 66 and 1 from cycle s + 67, and that of a subcarrier
that is turned off is 1 up to cycle s + 4 and 0 from cycle s + 5.

So no word leaves twice, out of order or with the wrong delay while
``tx_valid`` is 1. Where two changes come less than 63 cycles apart, each
drops its own words. A write that leaves the value unchanged does nothing.

5. Test access port
===================

The test access port follows IEEE 1149.1, apart from its update edge, with a
4-bit instruction register. The instructions are listed below. Every other
code selects BYPASS.

=========== ======= ================ ==================================================
Instruction Code    Data register    Contents
=========== ======= ================ ==================================================
IDCODE      0001    32 bits          0x1000_1001, 0x2000_1001 in release 1.5 (version
                                     2), selected in Test-Logic-Reset
MBIST       1000    18 bits          capture: [0] done, [1] busy, [17:2] fail flags;
                                     update: [0] start
BYPASS      1111    1 bit            0
=========== ======= ================ ==================================================

Data shifts in and out least significant bit first. An Update-DR of the MBIST
register with bit 0 set starts a run if no run is going. An Update-DR with
bit 0 clear changes nothing, so a tester can poll done by scanning zeros. A
start request first sampled (section 6) while a run is going, up to edge
E + 656 of that run, is ignored, and one first sampled from edge E + 657 on
starts a new run. ``done`` stays 1 until the next start or a core reset.
The fail flags are valid when ``done`` is 1.

Update-IR and Update-DR take effect at the rising edge of ``tck`` that
leaves the Update state. This deviates from IEEE 1149.1, which updates at
the falling edge of ``tck`` in the Update state. At the ports it shows only
in the time of a BIST start, and every figure of section 6 counts from that
rising edge. ``trst_n`` clears the controller, the instruction register,
the start request and ``tdo`` asynchronously and releases them
asynchronously. IEEE 1149.1 requires ``tms`` to be high while ``trst_n``
rises, so the controller stays in Test-Logic-Reset whatever the phase of
``tck``.

6. Memory BIST
==============

A run tests all sixteen macros with March C- (doc/specification.rst section
7). If E is the first ``clk`` edge that samples the start request high,
STATUS shows busy from cycle E + 2, done falls at edge E + 2 as busy rises,
the 640 operations run in cycles E + 2 to E + 641, and done is 1 with busy 0
from cycle E + 658. The test access port sees done two ``tck`` edges later.

The run owns the partitions' SRAMs from cycle E + 4 to E + 657, and the
partitions leave it at edge E + 658, as busy falls. The last word that
leaves valid before the run was driven in cycle E - 59 and leaves in cycle
E + 8. The first word that the run drops was driven in cycle E - 58, and
every word driven up to cycle E + 656 is dropped. The first word that
leaves valid after the run was driven in cycle E + 657 and leaves in cycle
E + 724. The estimator sees no valid distance during the run and holds its
estimate.

A core reset aborts a run. A start request first sampled while ``rst_n`` is
asserted, up to edge 0 of doc/specification.rst section 6.3, is dropped,
and edge 1 is the first edge E whose start runs.

Edge E comes at most two ``clk`` cycles after the Update-DR edge that starts
the run, one for the start request to reach the synchronizer and one for it
to resolve, so done is 1 within 660 ``clk`` cycles of that edge. That time
rounded up to whole ``tck`` cycles, plus three ``tck`` edges for the two
synchronizer stages and the capture, gives the earliest Capture-DR that
reads done as 1. The next table gives both figures for each grade.

==================================================== ========== ==========
Figure                                               1.0 GHz    1.1 GHz
==================================================== ========== ==========
done after Update-DR, at most                        660.0 ns   599.9 ns
earliest Capture-DR after Update-DR, ``tck`` edges   36         33
==================================================== ========== ==========
