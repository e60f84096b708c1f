.. ===========================================================================
.. r23_spare_layouts.rst : release 1.4's change orders, sign-offs and checks
.. ===========================================================================

==============================================================
r23: release 1.4 by change order, its sign-offs and own checks
==============================================================

Both levels of release 1.4 were made in the working folder by ``make
spare-partition spare-top`` from release 1.3's routed layouts, signed off
whole (``signoff run ... --record``, then with the release bars in the
release run), and checked by the release's own targets. The figures of this
record come from commit e0a3052 and the runs below.

1. Change orders
================

The partition's change order places its 24 islands in 6 s. Legalization
moved no island cell more than 12.1 um, and the islands stand 0.0 to 7.1 um
from their targets. Its 48 tie nets routed with no violation.

.. code-block:: text

   spare: 24 islands, 336 cells
   change order: 336 new cells legalized, largest move 12.12 um
   change order: 48 nets to route
   change order: 0 violations after detailed routing

The top's change order copies the revision patch (159 cells, 12 of them tie
cells, with the 12 twins) and sweeps 71 cells of release 1.3's cones, then
places its 32 islands. The first sign-off of the top failed two checks,
both fixed in the change order's inputs:

* ``electrical``: ``port_buffers`` found ``tdi`` driving a copied gate
  directly. The new netlist reads ``tdi`` at the IDCODE register's shift
  input, and the patch named the port. A copied pin on an input port now
  takes the net behind the port's buffer when the port drives only that
  buffer (``port_load_net`` in ``flow/common/change_order.tcl``). The gate
  then moved 39.6 um from its first place, into the center region next to
  the buffer's loads.
* ``frozen``: the 71 swept cells count as placement changes. They are listed
  by name under the top's ``except`` in ``spare/frozen.toml``, as release
  1.1's change order listed its own.

.. code-block:: text

   change order: 159 cells added
   change order: 71 cells of the old cones swept
   change order: 12 tie pairs kept
   spare: 32 islands, 448 cells
   change order: 619 new cells legalized, largest move 39.58 um
   change order: 407 nets to route
   change order: 0 violations after detailed routing

The partition's first whole run failed only ``record``, since
runs/signoff.csv had no row for the new level. A run with ``--record``
wrote the rows and passed, and so did the top's second run.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slioch_cpr_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` tables hold pins, pin order, outline, ports, placement and
clock tree against release 1.3's final DEFs. Their figures against the goals
of the estimate (run r22) are given below.

=================== ============ =========== ============ ===========
Figure              Partition    Goal        Top          Goal
=================== ============ =========== ============ ===========
cells added         336          340         607          640
cells removed       0            0           71           80
cells moved         0            0           0            0
cells resized       0            0           0            0
nets rerouted       89           100         547          600
=================== ============ =========== ============ ===========

The top counts 607 cells added, the 448 spares and the 159 copied cells,
where the estimate counted 619 with the 12 twins of the tie pairs, which
the sign-off does not count as added.

``make spare-report`` gives the main figures of both runs against release
1.3's (runs r20 and r21, the same layouts):

.. code-block:: text

   compare cpr_subcarrier: build/signoff/cpr_subcarrier_lp (PASS) against build/signoff/cpr_subcarrier_spare (PASS)
     setup slack, ps                30.287       30.277     -0.010
     hold slack, ps                  9.798        9.796     -0.002
     power, mW                      20.834       20.835     +0.001
     power less macros, mW           9.673        9.675     +0.001
     clock skew, ps                 21.519       21.480     -0.039
     placed cells                14378.000    14714.000   +336.000
     IR drop VDD, %                  0.537        0.537     +0.000
     IR drop VSS, %                  0.419        0.419     +0.000
   compare slioch_cpr: build/signoff/slioch_cpr_lp (PASS) against build/signoff/slioch_cpr_spare (PASS)
     setup slack, ps                51.290       50.431     -0.859
     hold slack, ps                  2.563        2.553     -0.010
     power, mW                     178.399      178.402     +0.002
     power less macros, mW          11.727       11.730     +0.002
     clock skew, ps                 10.536       10.583     +0.047
     placed cells                19891.000    20439.000   +548.000
     IR drop VDD, %                  1.016        1.016     +0.000
     IR drop VSS, %                  0.884        0.885     +0.000

The top's worst setup path lost 0.9 ps to the rerouted nets, and every other
figure moved by less than 0.1 ps, 0.01 mW or 0.001%. The top counts each
partition at its run's 20.835 mW, which ``spare/spare_config.py
--partition-power`` compares with the 20.834 mW of the configuration,
rounded to 0.01 mW, before the top's run.

The top's excepted endpoints rose from 5,038 to 5,046. ``checks/reset_reach.tcl``
on the release's hand-off constraints (shift, SS) counts 1,924 endpoints of
the bound on ``rst_n`` against release 1.3's 1,920. The four new ones are
the B1 pins of four copied read-multiplexer gates (``eco_12001_``,
``eco_12026_``, ``eco_12078_``, ``eco_12080_``, AO332), whose B2 pins hold at
a TIELO cell for the revision bits of value 0, so the timer stops the reset's
paths there. The bound and its hold false path each count them, which makes
the eight.

3. Own checks
=============

``make spare-own-checks`` on the final netlists and both sign-off runs:

.. code-block:: text

   PASS: flat timing func SS: setup WNS 30.3 ps (TNS 0.0), hold WNS 32.5 ps (TNS 0.0)
   PASS: flat timing func FF: setup WNS 404.9 ps (TNS 0.0), hold WNS 2.6 ps (TNS 0.0)
   PASS: flat timing shift FF: setup WNS 4695.0 ps (TNS 0.0), hold WNS 7.2 ps (TNS 0.0)
   PASS: flat timing mbist FF: setup WNS 404.9 ps (TNS 0.0), hold WNS 2.6 ps (TNS 0.0)
   PASS: hierarchy skew func SS: 37.6 ps over 3440 port registers (limit 100.0)
   PASS: hierarchy skew func FF: 28.7 ps over 3440 port registers (limit 100.0)
   CHECK PASS check-scan            (448 spare flops off the chains, 48 in each partition and 64 at the top; 38 chains shift)
   CHECK PASS check-xprop
   CHECK PASS check-mbist-netlist   (clean, and the planted fault flagged on its macro)
   CHECK PASS slvt share            (6.5% partition, 4.6% top, 6.2% of the hierarchy)
   CHECK PASS check-loop            (estimate loop 9 cycles, limit 11)

The SLVT shares count the RVT spares among the cells. Without them they are
release 1.3's: 6.7% in the partition, 4.7% at the top and 6.4% of the
hierarchy.

``make spare-distance`` measures every register's distance to the nearest
island on the final layouts. The farthest register of each unit is listed
below.

================================================ ========= ==========
Unit                                             Limit     Farthest
================================================ ========= ==========
partition: deskew pointers                       20 um     4.00 um
partition: re-skew pointers                      20 um     5.18 um
partition: configuration and enable              20 um     4.94 um
partition: SRAM BIST multiplexers and comparators 20 um    7.18 um
partition: phase-delay control                   20 um     4.37 um
partition: angle array                           40 um     16.39 um
partition: deskew and re-skew lines              40 um     16.50 um
partition: derotator                             40 um     18.06 um
partition: phase delay                           40 um     15.15 um
partition: distance port                         40 um     15.96 um
top: register port                               20 um     8.75 um
top: register file and monitor                   20 um     10.02 um
top: unwrap                                      20 um     6.67 um
top: BIST controller                             20 um     9.10 um
top: TAP                                         20 um     10.02 um
top: configuration                               20 um     10.18 um
top: estimator                                   40 um     16.12 um
top: resets                                      40 um     11.02 um
================================================ ========= ==========

The nearest ungated leaf of ``clk`` lies within 0.2 to 11.7 um of each
partition island and of each island in the top's center. The channel
islands have no usable leaf close by: their nearest ungated ``clk`` leaf is
7.0 to 193.5 um away, and ``rp_clk`` and ``tck`` 60 to 265 um, because the
only clock nets in the channels drive the partitions' ``clk`` pins. A spare
flop in a channel is therefore of use only with a new clock branch.
``make spare-distance-bad`` moves every island within 20 um of the worst
placed register of one control unit 60 um away (the SRAM BIST registers in
the partition, the TAP at the top), and the check fails on exactly that
unit at each level.

``make spare-revision`` on the final top netlist:

.. code-block:: text

   revision: unmodified netlist                ID 43505202  IDCODE 10001001  pass
   revision: ID[0]  ... from u_regfile.u_revision_tie0_low to high    ID 43505203  IDCODE 10001001  pass
   revision: ID[1]  ... from u_regfile.u_revision_tie1_high to low    ID 43505200  IDCODE 10001001  pass
   ...
   revision: IDCODE[31] ... from u_tap.u_version_tie3_low to high     ID 43505202  IDCODE 90001001  pass
   CHECK PASS revision: each of the 12 bits changes exactly its own bit of ID or IDCODE
   (bad input) CHECK FAIL revision: 1 of 12 bits wrong (ID[0])

``make spare-dropin`` against release 1.3:

.. code-block:: text

   PASS: clk arrival SS: reference 436.80 ps, new 436.96 ps, difference +0.15 ps, within 5 ps
   PASS: clk arrival TT: reference 317.14 ps, new 317.24 ps, difference +0.10 ps, within 5 ps
   PASS: clk arrival FF: reference 247.19 ps, new 247.26 ps, difference +0.07 ps, within 5 ps
   dropin: PASS, all 13 items agree

Its bad inputs (a top pin moved by one track, a partition pin on another
layer, the SS arrival 6 ps later) fail as they must. ``make spare-size``
gives the cells with the spares apart:

.. code-block:: text

   size cpr_subcarrier:
     layout          cells   area um2  spares  area um2  utilization  with spares
     release 1.3     14378     2222.7       0       0.0       52.34%       52.34%
     release 1.4     14378     2222.7     336      43.7       52.34%       53.19%
   size slioch_cpr:
     release 1.3     19891     3179.6       0       0.0       17.59%       17.59%
     release 1.4     19991     3185.8     448      58.3       17.63%       17.95%

4. The release's lane with the release bars
===========================================

``make signoff-spare RELEASE=1 RELEASE_SLOTS=1 THREADS=3 HANDOFF_RUN=r23``
ran release 1.4's lane of ``make signoff`` in the working folder on the
layouts of section 1, from 15:56 to 16:55 UTC (3,545 s), with its whole
sign-offs at 10 threads in the sign-off slot. Every step passed:

.. code-block:: text

   SIGNOFF PASS cpr_subcarrier_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slioch_cpr_spare: 31 passed; not applicable: antenna, rebuilt, faults
   5 passed, 0 failed                                  (own checks, with flat timing and skew as in section 3)
   CHECK PASS spare distance                           (both levels, and the bad inputs fail)
   CHECK PASS revision: each of the 12 bits changes exactly its own bit of ID or IDCODE
   dropin: PASS, all 13 items agree                    (and the bad inputs fail)
   manifest: 56 files, commit 923c71e, build/handoff_spare/MANIFEST
   handoff sdc check: every slack within 1 ps and every endpoint as at sign-off

The release bars compare each run's figures with runs/signoff.csv, which
the runs of section 2 wrote, and they accept the drop-in row of
signoff/pending, whose key is the project's own. The partition's run took
13 minutes and the top's 19 at 10 threads.

5. Memory
=========

The top's whole run with 12 jobs peaked at 22 GB of the machine's 47 GB,
and its flat checks (eight timing sessions) at 16 GB. In the lane of
section 4, with 10 jobs, the partition's run peaked at 9.5 GB and the
machine at 18.9 GB. The release run's
lanes therefore take one whole sign-off and one flat check or hand-off at a
time (``RELEASE_SLOTS`` in the Makefile).

6. Continuous integration
=========================

``bash .ci/run`` on a clean clone of commit 748e519, with only ``PATH`` and
an empty ``HOME``, passed all 38 steps in 838 s (17:03 to 17:17 UTC). Its
lanes took 709, 836 and 776 s. Release 1.4 adds its configuration check,
the revision check with its bad input on the synthesized top (31 s) and the
top's bench (lane 2).

7. Not checked here
===================

No clean clone ran all releases with release 1.4's lanes. The count of
1,924 reset endpoints was read from the working folder's sign-off
parasitics and hand-off constraints, and not made a make target.
