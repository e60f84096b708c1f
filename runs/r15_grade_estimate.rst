.. ===========================================================================
.. r15_grade_estimate.rst : release 1.1 timed at the 1.1 GHz grade's period
.. ===========================================================================

=====================================================
r15: release 1.1 at 0.909 ns, estimate and fix plan
=====================================================

Before any layout of the 1.1 GHz grade, release 1.1's routed partition and
top were timed at ``clk`` = 0.909 ns under the grade's constraints
(``constraints/LEVEL_1100.MODE.sdc``), with the parasitics of their whole
sign-off runs at the slow corner. ``grade/estimate.tcl`` writes the failing
endpoints with their worst paths, and ``grade/estimate.py`` sorts them by unit
and cause: clock arrival (the path would meet setup with launch and capture
clocks arriving together), wire (the wire delay alone exceeds the miss and is
a quarter of the path), logic depth (more than 14 cells) and cell choice (the
rest, which SLVT cells or larger drives close). The partition's estimate and
plan were written before the partition's first layout of the grade, the top's
before the top's.

1. Partition
============

The partition alone, with its port budgets of the grade, on the parasitics
of its release 1.1 sign-off run (``GRADE=1100 ESTIMATE_LEVEL=partition
SIGNOFF_RUN=build/signoff/cpr_subcarrier``), in the functional mode; the BIST
mode gives the same 82 endpoints. The skew column is the launch clock's late
arrival less the capture clock's early one, with the pessimism of their
common branch given back as the timer does.

.. code-block:: text

   estimate partition: WNS -45.5 ps, TNS -1816.0 ps                          (func, SS)
   partition_func: 82 endpoints miss setup
     unit                         cause           count  worst ps  depth  wire ps  skew ps  SLVT
     u_angle_array                logic depth        41     -45.5     22      3.4      8.8    13
     u_derotator                  logic depth        28     -43.7     22      5.5      7.3     8
     u_angle_array                clock arrival       5     -11.3     16      2.4     13.8     0
     u_derotator                  clock arrival       8      -9.6     17      4.3     16.3     8
     by cause: logic depth 69, clock arrival 13

Release 1.1's partition meets 1.0 GHz with +45.5 ps, so at 0.909 ns it misses
by the 91 ps less its slack. Every miss is a register-to-register path inside
the rotations of the angle units (``rotated_i``, ``rotated_q``) or the
derotator's products (``product_ib``, ``product_qa``), 16 to 24 cells deep
with under 6 ps of wire. None misses by wire. On the 13 that the clock
explains, the launching register's clock arrives 14 to 16 ps after the
capturing one's.

2. Top
======

The hierarchy flat, as the own flat timing check links it, on the
parasitics of release 1.1's top (a ``--only parasitics`` run of
``signoff/slioch_cpr_eco.toml`` into ``build/signoff_est_eco``) and of the
partition's sign-off run (``ESTIMATE_LEVEL=top TOP_RUN=build/signoff_est_eco
PARTITION_RUN=build/signoff/cpr_subcarrier``). The BIST mode gives the same
674 endpoints.

.. code-block:: text

   estimate top: WNS -45.5 ps, TNS -14662.2 ps                               (func, SS)
   top_func: 674 endpoints miss setup
     unit                         cause           count  worst ps  depth  wire ps  skew ps  SLVT
     partition.u_angle_array      logic depth       328     -45.5     22      3.6      8.8    13
     partition.u_derotator        logic depth       224     -43.7     22      4.5      7.3     8
     u_estimator                  logic depth         2     -22.1     27      4.3     16.9    25
     u_estimator                  clock arrival      16     -14.7     28      5.7     14.8    20
     partition.u_angle_array      clock arrival      40     -11.3     16      2.8     13.8     0
     partition.u_derotator        clock arrival      64      -9.6     17      4.4     16.2     8
     by cause: logic depth 554, clock arrival 120

656 of the 674 are the partitions' own paths, eight times the partition's
82. The top's own 18 are in the estimator's arg-min tree (``index_q``,
``minimum_q``), 27 and 28 cells deep, worst -22.1 ps. No port path, no path
across a partition boundary and none of the register port, BIST or TAP
misses: the symbol and center budgets are absolute and their paths had
more than 91 ps to spare at 1.0 GHz.

3. Plan
=======

- Synthesis again at 0.909 ns for both levels. Synthesis at 1.0 GHz estimated
  -59.6 ps for the partition and the flow's repair took the layout to
  +45.5 ps; at 0.909 ns synthesis estimates -75.5 ps with 12,936 cells (463
  fewer than at 1.0 GHz) and 11.0% SLVT (7.2%). The top's synthesis gives
  9,940 cells with 1.8% SLVT.
- Cell choice: any cell may be SLVT where synthesis or the flow's setup
  repair (after placement, after the clock tree and after routing) picks it,
  as in release 1.1. The rule is bounded only by the specification's 32% of
  all instances, measured on the final netlists of each level and over the
  hierarchy by the own SLVT check. Sizing is the repair's, unchanged.
- Placement: the outline, SRAM places, pins, partition places and channels
  are fixed for the drop-in (``fixed_die`` and ``fixed_channel`` in the
  settings); placement density and the rest of the settings stay.
- Clock tree: the settings stay. The 14 to 17 ps late launches are left to
  the tree builder and the repair; a clock-tree change follows only if the
  routed paths still show them. The top's tree again starts each
  partition's ``clk`` pin early by that partition's own insertion delay,
  which the grade hands off at each corner.
- No RTL change: the deepest paths are 22 to 28 cells, which the repair
  shortened by more than 91 ps at 1.0 GHz.
- Expected: the repair closes about 105 ps from synthesis to sign-off, as at
  1.0 GHz, which leaves about +30 ps at SS for the partition; the top's own
  paths, at -22.1 ps on release 1.1's cells, close with the same repair.
