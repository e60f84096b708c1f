.. ===========================================================================
.. r29_fix_change_order.rst : release 1.6's change order on the routed top
.. ===========================================================================

=====================================================
r29: release 1.6's repair change order on release 1.5
=====================================================

``make fix-top-layout`` applies fix/rtl.patch to a copy of release 1.5's
sources (``make fix-src``), synthesizes the top from it, patches release
1.5's routed and filled top (``build/slioch_cpr_metal/final.odb``) with
flow/fix/change_order.tcl and runs release 1.4's final stage
(flow/spare/final.tcl), which fills, extracts and writes the database,
netlist and parasitics. The partition is release 1.4's and is not touched.
The figures below come from ``make signoff-layouts THREADS=12`` in an empty
build folder, which rebuilt releases 1.0 to 1.5 to the digests of
flow/released_layouts.sha256 and release 1.6 with them in 4 min 1 s.

1. What the patch changes
=========================

fix/rtl.patch changes two files of the top:

* ``rtl/slioch_cpr.v`` passes ``N_ANGLES`` and ``DIST_W`` to the eight
  ``cpr_subcarrier`` instances and resets ``u_mbist`` from
  ``partition_reset_stage``, the first of the partitions' two reset
  pipeline registers, in place of ``core_rst_n``. The register file and
  the estimator already took the top's parameters, and the other
  instances have none that follow them.
* ``rtl/cpr_mbist.v`` lowers ``bist_active`` while ``draining`` and
  ``drain_count > ACTIVE_LAST``, with ``ACTIVE_LAST = DRAIN_LAST - 2``, so
  that it falls two cycles before busy.

The top drives the partitions' ports from three units. The BIST
controller sends one-cycle operations, the first of which was lost while
the partitions were still in reset. The register file sends the
configuration levels ``cfg_enable`` and ``cfg_deskew``, which the port
registers take whenever they leave reset, and a value that changes then
follows the change rule of doc/interface.rst section 4.3. The estimator's
``phase_valid`` follows the partitions' own distance valids, which are 0
until the partitions leave reset. So the controller is the one unit whose
reset had to follow the partitions'.

At ``N_ANGLES`` = 20 the partitions' parameters equal their defaults, so
their hardened layout serves. ``fix/block_parameters.py`` reads the
synthesized netlist and stops the build unless every partition instance
carries the hardened defaults:

.. code-block:: text

   block parameters: 8 instances of cpr_subcarrier at the hardened defaults (DIST_SHIFT = 5, DIST_W = 6, N_ANGLES = 20)

On a copy of the synthesized netlist in which ``u_sc0`` carries
``N_ANGLES`` = 12 it fails, as it must:

.. code-block:: text

   block parameters: u_sc0 has N_ANGLES = 12, but cpr_subcarrier is hardened at 20

2. Patch
========

``flow/eco/eco_patch.py`` compares the new top's netlist with release
1.5's routed one and copies the new cones of the registers whose
next-state logic changed. The slip flag of release 1.5 is built from the
spare flop ``spare31_dff0``, which the new synthesis names
``u_regfile.slip_seen_q``; ``--pair`` pairs the two, so the flag is not
taken for a changed register. The new cells and nets are named ``fix_N_``
(``--prefix fix``), apart from release 1.4's ``eco_N`` ones.

.. code-block:: text

   new registers                0
   changed endpoints            50
   copied logic cells           89
   cells added                  89
   cells swept                  83
   new nets                     90
   boundary nets loaded         21
   nets rerouted                225
   changed registers            25

The 25 changed registers are the eight broadcast registers
``bist_active_q[0..7]``, into whose next state synthesis folds the new
``bist_active`` term as a synchronous clear, and 17 of the BIST
controller's sequence registers (``address[5:0]``, ``busy_q``,
``done_q``, ``drain_count[3:0]``, ``draining``, ``element[2:0]`` and
``second``), whose reset now comes from ``partition_reset_stage``. No
register is added or removed, so the clock tree and the scan chains keep
every flop. The estimate's 225 nets are the goal of ``[frozen]
nets_rerouted`` in fix/frozen.toml, and its 89 added and 83 removed cells
the goals of ``cells_added`` and ``cells_removed``; the 83 removed cells
are the ``except`` list.

3. Placement and routing
========================

.. code-block:: text

   change order: 89 cells added
   change order: 83 cells of the old cones swept
   change order: 89 new cells legalized, largest move 2.02 um
   change order: 134 nets to route
   change order: 0 violations after detailed routing

The detailed router's rounds left 14, 4, 1 and then 0 violations. The
change order takes the fill out, places each new cell beside the cells
that it connects and legalizes the new cells alone, with every cell of
release 1.5 locked, so no cell of release 1.5 moved. The final stage fills
the free sites again. The final stage's own timing at SS
after extraction (``build/slioch_cpr_fix/final_timing.rpt``) gives WNS
+40.6 ps and hold +33.4 ps. The sign-off's figures are in run r30.
