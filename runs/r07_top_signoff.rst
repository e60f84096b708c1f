.. ===========================================================================
.. r07_top_signoff.rst : first whole sign-off runs of the top
.. ===========================================================================

=========================================
r07: first whole sign-off runs of the top
=========================================

The top was built through clock tree, hold repair, routing on M2 to M7, fill
and the GDS merge with the partition's GDS, and the whole sign-off ran three
times on it (1237 s, 989 s and 931 s with 8 cores).

The first run failed slack, crossings, IR, levels and record.

* Hold at the fast corner missed by 1.9 ps on 24 input-to-partition paths
  (``rx_data[168]`` to ``u_sc2/rx_data[40]``). Hold repair now keeps 20 ps in
  hand, because the balancing after routing moves the partitions' clock pins by
  20 to 25 ps.
* The static drop was 5.47% on VDD (38.3 mV at a hold buffer in the bottom
  margin row, y = 0.54 um) and 4.21% on VSS. The partitions were counted at 0 W,
  and the margins above and below the partitions had only M1 and M2 rails. M3
  straps and an M6 pair now run in the margins, the M7 pitch went from 21.6 to
  10.8 um, the M8 and M9 pitch from 8 to 5.4 um (4 um gave 324 spacing
  violations), and each partition counts with its own run's power, 21.9 mW.
* Two scan chain ends, ``scan_out[36]`` and ``scan_out[37]``, were timed on
  ``clk`` outside shift mode, so the chains' last flip-flops on ``rp_clk`` and
  ``tck`` showed as unlisted crossings. Each chain's ports are now timed on
  the chain's own clock in every mode.

The worst drop per rail through the fixes is given below, against the top's
limit of 1.8% at power-virus power.

=============================================== =========== ===========
Run                                             VDD         VSS
=============================================== =========== ===========
first (partitions at 0 W, bare margins)         5.47%       4.21%
M5 straps in the margins, partitions counted    5.24%       3.56%
margin M3 and M6, denser M7 to M9 (final)       1.165%      1.032%
=============================================== =========== ===========

The third run ended SIGNOFF OPEN with 27 checks passed. Its figures follow,
with TNS 0 everywhere.

=============== ========= ========= ========= ======== ======== ========
Mode            Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=============== ========= ========= ========= ======== ======== ========
func, mbist     68.7 ps   312.8 ps  421.0 ps  25.1 ps  12.2 ps  5.7 ps
shift           4554 ps   4673 ps   4741 ps   25.1 ps  12.2 ps  5.7 ps
=============== ========= ========= ========= ======== ======== ========

Global-route overflow was 0, the router's check found no violation and the
DRC deck found none in the rules it judges (it ran on 121 of the die's 605
windows). Power is 190.2 mW, 14.8 mW of the top's own and 8 x 21.9 mW of the
partitions. The project's flat timing across the hierarchy gave a setup slack
of 55.3 ps at SS and a hold slack of 5.7 ps at FF, and the skew across the
hierarchy over 3,440 boundary registers was 26.1 ps at SS and 19.5 ps at FF,
against 100 ps.

Three items stayed open. In func mode, ``rst_n`` reached 594 core registers
beyond its synchronizer, because synthesis folded the reset synchronizer's
test bypass into one OA222 gate that keeps the pin on a path that holding
``test_mode`` at 0 does not cut. The select is now built from an inverter and
an AO22 cell in ``cpr_reset_sync``, which synthesis keeps. The other two are
the levels check, which waits for the partition's signed-off run, and the
record of figures.
