.. ===========================================================================
.. r25_metal_estimate.rst : release 1.5's change-order estimate
.. ===========================================================================

==================================================
r25: estimate of release 1.5's metal-only change
==================================================

Release 1.5 adds the sticky slip flag ``STATUS[2]`` and moves the revision
to 0x03 and the IDCODE version to 2 on release 1.4's routed and filled top,
with spare cells and metal alone. ``make metal-query`` finds the nets that
the flag's logic reads in release 1.4's final netlist by their function
(``metal/query.py`` simulates every net on 1,024 patterns with the cells'
Liberty functions), and ``make metal-estimate`` (``metal/estimate.py`` with
``flow/metal/estimate.tcl``) gives the spare cells, nets, layers and slack
below from release 1.4's database. Neither reads a change-order result. The
change order's first trials (run r26) ran in the same session before this
record was written, and the goals of ``metal/frozen.toml`` come from the
figures below.

1. Nets by query
================

Each wanted function matched one or more nets, and the one with a load
nearest the island that reads it was taken. No net carries the register
file's store strobe (``access`` AND ``write``), so the clear decode takes
``access`` and ``write`` apart.

.. code-block:: text

   function                     nets that carry it              taken
   NOT access                   6 (_05161_, eco__05184_, ...)   eco__05184_
   NOT (address == 0x03)        3                               eco__05244_
   NOT write                    2                               net1448
   NOT write data bit 2         1                               _00234_
   NOT slip event               3                               _03805_
   NOT rst_n (of the counts)    3 in the SLIPS counter's cone   net5823
   next state of hold_q[2]      1                               eco__05276_
   clk leaf of slip_event_q     by name                         clknet_leaf_107_clk

The flag's clock is the ungated leaf that clocks the monitor's event
registers, chosen by name. The spare list gives ``clknet_leaf_36_clk`` as
the nearest clk leaf of island01 (0.54 um), but that leaf clocks the
estimator's adder tree and no register of the register file or monitor.

2. Spare cells by island
========================

The flag flop stands in island31, 6.6 um from the monitor's event register,
so that the clk leaf grows least. The decode and the read term stand in
island01, the island nearest the read multiplexer of ``hold_q[2]``. Both
are islands of the register file and monitor. The last column gives the
distance from each cell to the nearest cell on the net that each input
reads.

.. code-block:: text

   island     role     cell      function                               wire to each input (um)
   island31   dff0     SDFHx1    flag register                          CLK clknet_leaf_107_clk 6.6, D next 1.8
   island31   inv0     INVx2     flag                                   A flag_n 26.5
   island31   nand0    NAND2x1   keep_n = !(flag & clear_n)             A flag 0.8, B clear_n 26.4
   island31   aoi22    AOI22x1   next = rst_n & (slip | keep)           A1 _03805_ 8.4, A2 keep_n 1.0, B1 net5823 33.0, B2 net5823 33.0
   island01   nor0     NOR2x1    select = access & address 0x03         A eco__05184_ 22.1, B eco__05244_ 18.8
   island01   nor1     NOR2x1    write2 = write & write data bit 2      A net1448 27.5, B _00234_ 31.5
   island01   nand0    NAND2x1   clear_n = !(select & write2)           A select 0.9, B write2 1.9
   island01   inv0     INVx2     select_n                               A select 0.9
   island01   inv1     INVx2     read_old_n                             A eco__05276_ 22.1
   island01   oai21    OAI21x1   read_next = read_old | (select & flag) A1 select_n 0.2, A2 flag_n 26.5, B read_old_n 0.4

   ID[0]: net eco__04814_ moves from u_regfile.u_revision_tie0_low to u_regfile.u_revision_tie0_high, 1.40 um apart
   IDCODE[28]: net eco__04838_ moves from u_tap.u_version_tie0_high to u_tap.u_version_tie0_low, 2.97 um apart
   IDCODE[29]: net eco__04840_ moves from u_tap.u_version_tie1_low to u_tap.u_version_tie1_high, 1.51 um apart

Ten spare cells are used, four of island31 and six of island01. Each island
keeps a flop, and island01 keeps its AOI22, XOR2 and BUFx4 free for a hold
or setup fix in metal.

3. Nets and layers
==================

The change touches 15 nets of release 1.4 and adds 10. Their layers in
release 1.4 are below. A neighbour that the router may redraw is any net
with a wire point inside the box of a new wire, widened by a track.

.. code-block:: text

   _00234_                  M1 M2 M3 M4 V1 V2 V3
   _03805_                  M1 M2 M3 V1 V2
   clknet_leaf_107_clk      M1 M2 M3 M4 V1 V2 V3
   eco__04814_              M1 M2 M3 V1 V2
   eco__04838_              M1 M2 M3 V1 V2
   eco__04840_              M1 M2 M3 M4 V1 V2 V3
   eco__05184_              M1 M2 M3 M4 V1 V2 V3
   eco__05244_              M1 M2 M3 V1 V2
   eco__05276_              M1 M2 M3 M4 M5 V1 V2 V3 V4
   net1448                  M1 M2 M3 V1 V2
   net5823                  M1 M2 M3 M4 V1 V2 V3
   spare01_high/low         M1 M2 M3 M4 V1 V2 V3
   spare31_high/low         M1 M2 M3 M4 V1 V2 V3

   Neighbours with wires in the boxes of the new wires: 2253
     M1 2245, M2 2253, M3 2179, M4 1051, M5 370, M6 148, M7 51

   Layers reached by touched nets or neighbours: M1 to M7, V1 to V6
   Layers that no touched net or neighbour reaches: M8 M9 V7 V8 V9

The new wires run up to 33 um across the register file and monitor, so
neighbours on every signal layer lie in their way, and the router may use
any of M2 to M7 for them. Only M8, M9 and their vias V7, V8 and V9 (the
power grid and bumps) are kept in ``[frozen]``. Holding the router below M6
was tried and failed (run r26).

Release 1.4's top rerouted 547 nets for 407 that its change order touched
(1.34 each). At that ratio the 25 touched and new nets give about 34
rerouted, and the goal is 40, about a fifth over. Cells added, removed,
resized and moved are all 0.

4. Slack of the new endpoints
=============================

The connections were made in a timing session on release 1.4's database,
with placement parasitics for every net, at SS and FF. Setup is against the
register port's bound on ``address_q`` (a maximum delay of one clk period)
and hold against the monitor's event register and the flag.

.. code-block:: text

   corner  endpoint            setup ps  hold ps
   SS      spare31_dff0/D        +445.7    +95.7
   SS      hold_q[2]/D           +200.4   +147.3
   FF      spare31_dff0/D        +737.3    +37.2
   FF      hold_q[2]/D           +622.5    +63.1

Both endpoints are expected to meet setup and hold with wide margins, so no
spare buffer or inverter pair is planned.

5. Not estimated
================

The arrival of ``clknet_leaf_107_clk``'s other 20 sinks after the leaf
gains the flag was not estimated; the drop-in check and hold at FF judge it
on the final layout.
