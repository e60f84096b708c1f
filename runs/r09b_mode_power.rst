.. ===========================================================================
.. r09b_mode_power.rst : power of the scan shift and memory BIST modes
.. ===========================================================================

===================================================
r09b: power of the scan shift and memory BIST modes
===================================================

The sign-off computes power in the functional mode only, on the power-virus
workload: 22.0 mW for a partition and 190.3 mW for the block (r08). This run
measures the scan shift and memory BIST modes on the signed-off netlists of
r08, with the project's own netlist benches and the sign-off's power corner
(TT, 0.7 V, 25 C).

``make mode-power`` (handoff/ir.mk) runs both benches on the top's and the
partitions' final netlists and dumps a VCD of one window, through
handoff/activity_window.sv. Power is then read by handoff/mode_power.tcl from
the final database, the flow's final SPEF, the mode's constraints and the
dump, once for the top's own cells (the partitions left as black boxes) and
once for each of the eight partition instances.

* Scan shift: checks/scan_shift_tb.sv with the top, every clock at 50 MHz,
  ``test_mode`` and ``scan_en`` at 1, data ports at 0, and random bits into
  all 38 chains. The window opens once the longest chain (901 flip-flops)
  holds known bits and runs to the end, 126 shift cycles
  (18,060 to 20,580 ns). About half of the flip-flops toggle in each cycle,
  which is the worst case of random patterns.
* Memory BIST: checks/mbist_netlist_tb.sv, March C- started from the test
  access port on all sixteen SRAMs at once, ``clk`` at 1 GHz, ``rp_clk`` at
  100 MHz, ``tck`` at 50 MHz and no traffic. The window is the time that
  ``bist_active`` of ``u_sc0`` is high, 656 cycles (936.5 to 1,592.5 ns).

The same script on the power-virus workload of the testbench
(``test=workload,seed=1``, ``u_sc0``, the whole run) gave 22.10 mW, 11.17 mW
of it in the SRAMs, against the sign-off's 22.00 mW and 11.16 mW. The method
agrees with the sign-off's within 0.5%.

The power of each mode is given below. The functional figures are the
sign-off's, on the power-virus workload. The block's figure is the top's own
cells and the eight partitions.

=============================== ============== ============== ==============
Level                           func           shift          mbist
=============================== ============== ============== ==============
partition                       22.00 mW       1.46 mW        16.05 mW
partition, SRAMs of it          11.16 mW       0.80 mW        11.06 mW
top's own cells                 15.06 mW       1.16 mW        7.02 mW
block                           190.3 mW       12.85 mW       135.4 mW
=============================== ============== ============== ==============

The eight partitions gave 1.454 to 1.468 mW in shift and 16.052 mW each in
BIST. In shift the SRAMs draw only their clock pins' and leakage power (0.26
mW of the 0.80 is leakage). In BIST every SRAM reads or writes in each cycle,
so the partition draws 73% of its functional power although its data path is
idle, and the block 71%.

The SRAM figures come from the macro's typical-only Liberty view, 5.5 mW a
macro in BIST against the specification's assumption of 3 mW for the
power-virus workload, so every SRAM, partition and block figure of this run is
an estimate.

Not covered: the simulations have no cell delays, so glitch power is left
out, as in the sign-off. Clock pins (1,366 in a partition and 4,493 at the top)
take the mode's clock from the constraints rather than from the dump, so a
branch behind a clock gate that is off counts as running. The constraints'
clocks match the benches' in both modes. The capture cycles of scan, the test
access port's setup before a BIST run and every corner other than TT were not
measured; leakage at the slow corner is several times higher. The BIST bench
was ended at the close of the window, so this run does not repeat its pass
check, which ``make check-mbist-netlist`` gives (r08).
