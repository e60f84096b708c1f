.. ===========================================================================
.. r10_handoff_constraints.rst : self-contained hand-off SDCs against sign-off
.. ===========================================================================

==========================================
r10: self-contained hand-off constraints
==========================================

Every constraint file sources the sign-off command's port-budget helper,
which picks the register nearest the mean clock arrival at each corner and
names it as ``-reference_pin`` of every port delay. A timing tool outside
this machine stops at that line. ``handoff/write_sdc.tcl`` therefore reads
the constraints of one level, mode and corner on the signed-off layout in
OpenROAD and writes what the timer then holds (``write_sdc``), 18 files in
``build/handoff/sdc`` named ``LEVEL.MODE.CORNER.sdc``. The timer times a
port delay that has a reference pin from that register's late arrival for
``-max`` and its early arrival for ``-min``, with no common-path credit. The
writer therefore adds those arrivals to input delays and takes them from
output delays, so no file names an inner reference pin. Each file states its
units and the on-chip variation analysis, and its header gives the reference
register and arrivals of each clock. The writer stops if a file would source
anything, name ``/opt`` or keep a reference pin.

The run used the layouts and sign-off runs of r08, on the working tree of
commit cc7678f. The fragment ``handoff/handoff.mk`` was not yet included
from the Makefile, so it was named with ``-f``.

.. code-block:: text

   make -f handoff/handoff.mk -j 4 handoff-sdc             90 s, build/handoff/sdc
   make -f handoff/handoff.mk handoff-sdc-check            171 s, build/handoff_logs
   make -f handoff/handoff.mk handoff-sdc-check-bad        189 s, build/handoff_logs/bad

1. Writer
=========

A first writer ran in the place-and-route tool on ``build/LEVEL/final.odb``.
That tool's branch of the helper picked other reference registers than
sign-off at every corner, for example at SS
``u_derotator.g_symbol[0].product_ia[5]`` in the partition against
sign-off's ``u_angle_array.g_angle[3].u_unit.square_q[4]``, and
``u_estimator.u_window.history[470]`` at the top against ``history[720]``.
Timed with the signed-off parasitics, its partition shift file missed
sign-off's setup slack at SS by 1.02 ps. OpenROAD cannot read that tool's
database (schema revision 0.139 against 0.129), so the writer reads
``build/LEVEL/final.def``, the file that sign-off itself reads, with the
parasitics of the level's sign-off run. It refuses a run whose report does
not hold the digest of the present DEF. Its references are then sign-off's
own registers at all six level and corner pairs.

With ``scan_en`` held at 1, OpenSTA passes only the falling edge of
``clk`` through the partition's clock gate
(``u_angle_array.u_clock_gate.u_icg``), so in shift mode the registers
behind it have no rising arrival. Sign-off times them, and its partition
references sit behind that gate at all three corners. Its own written
shift constraints of the partition at SS, read as they stand into sta, lose
the scan input paths and give 19,047 ps of setup slack against the report's
9,826 ps. Every mode therefore takes the reference arrivals of the
functional file of its corner, since the clock tree is the same in all
modes.

2. Check
========

Sign-off times each level in OpenROAD, one mode and corner a session, on
its DEF with the kit's Liberty of the corner and, at the top, the partition
as a macro with its Liberty view of the corner. It reads its own extraction
before and after the constraints, takes the 5% derates and the SRAM's
derates from them, propagates every clock once they are read, and counts
recovery, removal and clock gating checks. ``handoff/check_sdc.tcl``
matches that in a clean sta session: the kit's Liberty of the corner, at the
top the partition's timing view, the netlist ``build/LEVEL/final.v``, the
hand-off SDC (which propagates the clocks and sets the derates itself) and
the sign-off run's parasitics. The next table gives the worst slack of each
session. Every figure matched the report to within 0.001 ps, the largest
difference being that of the top's shift setup at SS (4591.413 ps in the
report).

============== ======== =========================== ========================
Level          Mode     Setup SS, TT, FF (ps)       Hold SS, TT, FF (ps)
============== ======== =========================== ========================
cpr_subcarrier func     45.453, 204.860, 230.419    29.733, 16.447, 9.235
cpr_subcarrier shift    9826.080, 9868.399,         29.733, 16.447, 9.235
                        9891.745
cpr_subcarrier mbist    45.453, 204.860, 230.419    29.733, 16.447, 9.235
slioch_cpr     func     68.911, 319.032, 415.691    22.898, 11.236, 5.902
slioch_cpr     shift    4591.414, 4689.090,         22.898, 11.236, 5.902
                        4748.075
slioch_cpr     mbist    68.911, 319.032, 415.691    22.898, 11.236, 5.902
============== ======== =========================== ========================

``make handoff-sdc-check-bad`` copies the files, sets the top's ``clk`` to
1.1 ns in ``slioch_cpr.func.ss.sdc`` and runs the check target on the copy.
That target failed on exactly that figure, and the other 35 passed.

.. code-block:: text

   FAIL: slioch_cpr     func  SS setup    168.911 ps, sign-off     68.911 ps, apart 100.000 ps
   handoff sdc check: FAIL
   make[1]: *** [handoff/handoff.mk:58: handoff-sdc-check] Error 1

3. Hand-off parasitics
======================

The hand-off SPEF that ``make handoff`` copies today is the router's
extraction, ``build/LEVEL/final.spef``. Against sign-off's extraction of the
same DEF it holds 6.0% (top) and 10.7% (partition) more net capacitance and
1.2% and 2.1% less resistance. The same check with that file in place of
sign-off's (``SPEF=build/LEVEL/final.spef`` for each of the 18 sessions)
missed 12 of the 36 figures by more than 1 ps, as the next table shows.
Hold stayed within 0.4 ps everywhere.

================================== ============================ ==========================
Figure                             router's ``final.spef``      sign-off's extraction
================================== ============================ ==========================
top, func and mbist, SS setup      61.029 ps (-7.882)           68.911 ps (0.000)
top, shift, FF setup               4761.646 ps (+13.571)        4748.075 ps (0.000)
partition, func and mbist, SS      40.595 ps (-4.858)           45.453 ps (0.000)
setup
figures more than 1 ps off         12 of 36                     0 of 36
================================== ============================ ==========================

The hand-off SPEF of each level should therefore be sign-off's
``build/signoff/LEVEL/parasitics/SS.spef``, which is the same file as
``TT.spef`` and ``FF.spef`` on ASAP7. Until it is, the check reads that file
and not the hand-off folder's copy.

4. Reach of the reset bounds
============================

The exceptions check of r08 counts 597 endpoints for the bound on ``rst_n``
in shift mode and 3 in the functional mode, and 36 and 3 for ``rp_rst_n``.
The endpoints of each bound were listed in sta on sign-off's written shift
constraints of the top at SS. Apart from the two clear pins of each reset
synchronizer, all of them are D pins of SDFHx1 flip-flops whose SE pin is
held at 1, so that the scan input is selected while shifting.

========== ==================================== =========================
Bound      Endpoints in shift                   Cells
========== ==================================== =========================
rst_n      595 D pins, 2 RESETN pins            SDFHx1, DFFASRHQNx1
rp_rst_n   34 D pins, 2 RESETN pins             SDFHx1, DFFASRHQNx1
========== ==================================== =========================

The specification's table of timing exceptions gives this reach as the
reason, and the constraints were not changed.

5. Not checked
==============

In shift mode OpenSTA leaves 2,972 of the partition's 5,651 endpoints
untimed, those of the registers behind the clock gate, which sign-off times.
The worst shift figures still agree because sign-off's worst shift endpoints
lie outside the gate, but an integrator's OpenSTA session will not time
those endpoints in shift mode. The files were read in sta only, and no other
timer was tried. The partition's timing views that the top reads were
written from the router's extraction, and were not compared with sign-off's
parasitics here.

Both findings are fixed in run r12 (runs/r12_eco.rst, section 5). The shift
files now state the clock gate's held SE input as 0 and time all 5,651
endpoints, and the check compares the timed endpoints with the sign-off's.
The handed-off partition views are written from the sign-off's parasitics.
