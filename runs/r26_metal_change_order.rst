.. ===========================================================================
.. r26_metal_change_order.rst : release 1.5's change order on the routed top
.. ===========================================================================

===================================================
r26: release 1.5's metal-only change order
===================================================

``make metal-top`` runs the change order (``flow/metal/change_order.tcl``
with ``flow/metal/connections.tcl``) on release 1.4's routed and filled top,
``build/slioch_cpr_spare/final.odb``, and the final stage
(``flow/metal/final.tcl``), which writes the database, netlist and
parasitics without placing fill. Each stage runs in about 6 s. Five route
steps were tried, in the order below; the fifth is released.

1. Route steps tried
====================

The connections were the same in every trial: the three revision nets moved
to the other cell of their tie pairs, and ten spare cells of island31 and
island01 connected as the estimate gives (run r25).

.. code-block:: text

   trial  route step                                                       result
   a      every touched net's wire destroyed, router on M2 to M7          0 violations, 26 nets differ, M6 and M7 reached
   b      whole design's layers set to M2 to M5, detailed router to M5    2,275 violations after 6 rounds (6 min 35 s)
   c      global router closed on M6 and M7, detailed router M2 to M7     0 violations, 3 nets still on M7 and 5 on M6
   d      as c, detailed router held to M5                                stopped after 4 min, not converging
   e      only the 8 nets that lose a pin destroyed, router on M2 to M7   0 violations, 26 nets differ, released

Trial b showed why a route step can't be held below M6 on this database.
Lowering the layers for the whole design makes every wire of release 1.4
above M5 a violation, and the router starts to redraw the design. Trial c
closed M6 and M7 to the global router only, but the detailed router left
its guides where the new wires cross the register file and monitor. The
estimate had already found 148 neighbours on M6 and 51 on M7 in the new
wires' way. So M6 and M7 change, and only M8, M9 and their vias are kept.

Trial a destroyed the wires of all 15 touched nets of release 1.4, as
release 1.4's change order did. The router drew most of them again on
their old tracks, but ``clknet_leaf_107_clk`` kept only 115 of its 122
segments. Trial e keeps the wires of every net that only gains a pin, and
the router adds the new branches to them.

2. Released route
=================

Trial e changes 26 nets, the 25 touched and new ones and one neighbour
(``eco__11391_``). Segments are the DEF's wire and via pieces.

.. code-block:: text

   net                   release 1.4   release 1.5   kept   reached
   clknet_leaf_107_clk          122           131     122   M1 to M4
   _03805_ (slip_n)               7            15       7   M1 to M4
   eco__05184_ (access_n)        59            68      57   M1 to M5
   eco__05244_ (address3_n)       9            22       8   M1 to M5
   net1448 (write_n)             19            33      17   M1 to M5
   _00234_ (write_data2_n)       15            36      14   M1 to M7
   net5823 (reset_n)             68           102      53   M1 to M6
   eco__05276_ (old D)           15            26       0   M1 to M7
   eco__04814_ (ID[0])            7             8       2   M1 to M3
   eco__04838_ (IDCODE[28])       8             7       0   M1 to M3
   eco__04840_ (IDCODE[29])      11             7       0   M1 to M3
   spare01_high/low         24/88         12/63    1/33   M1 to M4
   spare31_high/low         23/99         12/68    3/14   M1 to M4
   10 new nets of the flag        0       7 to 35       0   up to M7
   eco__11391_ (neighbour)       26            28      17   M1 to M4

The clk leaf keeps every one of its wires and gains nine pieces to the flag,
6.6 um away. The reset net lost 15 of its pieces where the router moved
them aside for others.

The flow's own timing at SS after extraction
(``build/slioch_cpr_metal/final_timing.rpt``) gives the flag's D pin +541.4
ps setup on clk (+446.7 ps against the register port's bound) and +93.0 ps
hold, and ``hold_q[2]``'s D pin +368.5 ps setup on clk (+220.5 ps against
the register port's bound) and +131.2 ps hold. The sign-off's figures are
in run r27.

3. Checks on the released route
===============================

* ``signoff run ... --only routing,antenna,frozen`` (folder
  ``build/signoff_metal_route``): routing 6 of 6 (no open or short), frozen
  13 of 13 with base layers, placement, pins, pin order, outline, ports,
  clock tree (the flag excepted) and V7, M8, V8, M9 and V9 unchanged, and
  nets_rerouted 26. Antenna is not applicable on the kit.
* ``make metal-masks``: 0 of 426,073 components differ, and 12 of 31 masks
  change, all metal or via: M2 to M7 and V1 to V6. M1, V7, M8, V8, M9, V9
  and every base layer are kept.

The frozen check also gives cells_added 3 and cells_removed 3, though its
base-layer and placement items and the mask comparison find no cell
changed. The three cells of each kind are the tie cells whose outputs gain
or lose the moved revision nets (run r27, section 2).

4. Not checked here
===================

The whole sign-off, the own checks, the drop-in check and the hand-off are
in runs r27 and later.
