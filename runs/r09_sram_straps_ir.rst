.. ===========================================================================
.. r09_sram_straps_ir.rst : partition IR drop without the SRAM straps
.. ===========================================================================

=================================================
r09: partition IR drop without the SRAM straps
=================================================

The partition's two SRAMs stand in one column on the west edge, SRAM A
(``u_deskew.u_line.u_sram``) at the north end and SRAM B
(``u_reskew.u_line.u_sram``) at the south end. The signed-off grid widens the
M5 straps over that column to 0.312 um at a 2.688 um pitch, three of each
rail, and the partition is fed at M5 pins only where the top's M6 straps
cross it, every 12.96 um. Runs r06 and r08 give the drop with these straps
only. This run gives the figure without them.

The grid script takes the setting ``SRAM_STRAPS=plain``, which gives the
macro column the plain straps (0.12 um at 2.592 um, still three of each
rail), and ``BUILD_DIR`` places the checkpoints in a folder of their own. The
stages from the power grid to the GDS ran from the signed-off pin checkpoint,
so the netlist, floorplan and pins are those of r08. The top was not rebuilt:
the partition's supply pins stay at the M6 rows, so the M6 part of the fix is
in both builds.

.. code-block:: text

   BUILD_DIR=build/ir_plain/cpr_subcarrier SRAM_STRAPS=plain THREADS=4 \
     $(PNR_RUN) flow/cpr_subcarrier/STAGE.tcl     each stage from pdn to final
   python3 flow/common/gds_merge.py --def build/ir_plain/cpr_subcarrier/final.def ...
   signoff run signoff/cpr_subcarrier.toml -D build=build/ir_plain/cpr_subcarrier \
     --only power,ir,slack -j 4 --out build/signoff_ir_plain

   FAIL  ir           0 of 2 items passed, 279 s
         fail drop/VDD: 0.92429 % (at most 0.6), 6.47 mV at u_reskew.u_line.u_sram (4.756, 14.496)
         fail drop/VSS: 0.78357 % (at most 0.6), 5.49 mV at u_deskew.u_line.u_sram (4.756, 83.904)

The figures of both builds are given below. "After" is the signed-off
partition of r08 (``build/signoff/cpr_subcarrier``). Drops are in percent of
the 0.7 V of the typical corner at which the sign-off computes power. Both
builds were timed against the same constraints.

=================================== ================================ ================================
Figure                              Before (plain M5 over SRAMs)     After (widened M5, r08)
=================================== ================================ ================================
worst drop, VDD                     0.924% (6.47 mV)                 0.538% (3.76 mV)
where                               center of SRAM B (4.76, 14.50)   center of SRAM A (4.76, 83.90)
worst drop, VSS                     0.784% (5.49 mV)                 0.378% (2.64 mV)
where                               center of SRAM A (4.76, 83.90)   center of SRAM A (4.76, 83.90)
other SRAM, VDD and VSS             6.46 mV and 5.33 mV              3.76 mV and 2.56 mV
worst in the angle-unit band, VDD   1.72 mV, leaf clock buffer       1.69 mV, leaf clock buffer
                                    at (18.36, 87.75)                at (17.87, 88.83)
worst in the angle-unit band, VSS   1.99 mV, deskew flop at the      1.70 mV, leaf clock buffer
                                    band's edge (11.42, 68.58)       at (22.52, 82.62)
limit of the partition              0.6%                             0.6%
setup slack, SS                     +40.7 ps                         +45.5 ps
hold slack, FF                      +9.3 ps                          +9.2 ps
power, power-virus workload         21.99 mW                         22.00 mW
=================================== ================================ ================================

The widened straps cut the worst drop by 42% on VDD and 52% on VSS, and
bring both rails under the partition's 0.6%. Setup and hold stay met, within
5 ps of each other.

The drop peaks at the SRAMs in both builds, not in the angle-unit band that
the statement of work names. The angle units' 1,448 registers
(``u_angle_array.*`` in the DEF) lie between y = 38.6 and 91.5 um and
x = 11.3 and 48.5 um (5th to 95th percentile), east of the macro column. SRAM
A lies beside the band's north end and SRAM B below its south end, and the
peak is at the center of a macro, 6.5 um west of the band. The band's own
worst point (1.7 mV, 0.24%) sits in its north-west corner beside SRAM A,
and the plain straps that feed it are the same in both builds.

The cause is power density. On this workload each SRAM draws 5.6 mW, by its
typical-only Liberty view, in 8.36 x 28 um, which is 24 W/mm2. The cells of
the angle-unit band draw 6.0 mW over 1,970 um2 (3.0 W/mm2, 6.2 W/mm2 in the
densest 5 um square), 0.81 mW of it in clock buffers. The macros draw eight
times as much current per area, through the three straps of each rail over
them. The distance arrays are the densest logic, and on VDD they hold the
worst standard cell in both builds. On VSS the worst standard cells are the
SRAMs' own clock buffers (BUFx12) beside the macros, 3.69 mV before, next to
SRAM B at (11.50, 29.70), and 2.55 mV after, next to SRAM A at
(15.98, 96.12).

The specification assumes 3 mW a macro, 0.54 times the view's figure.
Static drop is linear in current, so at 3 mW the drop at the macros would be
about 2.0 to 2.6 mV with the widened straps and 3.5 to 4.2 mV with the plain
ones. The lower figure takes all of the drop as the macro's own, and the
higher keeps the drop of the column's other cells (1.35 and 1.63 mV) as it
is. Both stay above the band's 1.7 mV, so the SRAMs remain the hot spot.
These scaled figures, and every drop, power and SRAM timing figure above, rest
on the typical-only SRAM view and are estimates.

The pictures below show the VDD drop of each run, each on its own scale, with
the worst point marked and each macro filled with the drop at its supply
pin. The first two are of this run's plain build (``build/signoff_ir_plain``)
and of r08's signed-off partition (``build/signoff/cpr_subcarrier``), and the
third is r08's signed-off top (``build/signoff/slioch_cpr``), where each
partition is one point at its center. They are drawn by
``handoff/drop_map.py`` from the sign-off's ``ir/VDD.voltage.csv``.

.. image:: ../doc/images/cpr_subcarrier_ir_vdd_plain.png
   :alt: Partition VDD drop with plain M5 straps over the SRAMs, 6.47 mV at SRAM B

.. image:: ../doc/images/cpr_subcarrier_ir_vdd.png
   :alt: Partition VDD drop with widened M5 straps over the SRAMs, 3.76 mV at SRAM A

.. image:: ../doc/images/slioch_cpr_ir_vdd.png
   :alt: Top VDD drop, 7.80 mV at a window register of the estimator

Not checked: the plain build ran only the power, ir and slack checks, so its
routing, DRC, LVS and the rest were not judged. Its grid step warned that one
M2 rail beside each SRAM (y = 68.84 and 29.96 um, x = 6.12 to 11.66 um) had
no via up within two strap pitches (PDN-0257), which the signed-off grid does
not. No build without the top's M6 crossings was made, and the top was not
analysed with the plain partition, because the top counts each partition as
one point of 21.9 mW. The scaled figures at 3 mW were not simulated.
