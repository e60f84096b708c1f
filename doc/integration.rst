.. ===========================================================================
.. integration.rst : notes for chip integration of Slioch-CPR
.. ===========================================================================

=============================
Slioch-CPR integration notes
=============================

1. Views
========

``make handoff`` builds both levels and collects their views in
``build/handoff``. The top ``slioch_cpr`` is delivered as a hard block with
the partitions inside it. The partition's views are included for flat
analysis. The files are listed below.

=================== ===================================================== ===============================
Folder              Files                                                 Contents
=================== ===================================================== ===============================
``gds/``            ``slioch_cpr.gds``, ``cpr_subcarrier.gds``            layout, SRAMs as empty cells
``lef/``            ``slioch_cpr.lef``, ``cpr_subcarrier.lef``            abstracts
``lib/``            ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``          timing models, one per corner
``netlist/``        ``slioch_cpr.v``, ``cpr_subcarrier.v``                routed netlists
``spef/``           ``slioch_cpr.spef``, ``cpr_subcarrier.spef``          parasitics of one copy each
``sdc/``            ``<level>.<mode>.sdc`` and the files they source      constraints by level and mode
=================== ===================================================== ===============================

The ``fakeregfile_64x64`` macros come from the ASAP7 platform, which has no
layout for them, so the GDS holds an empty cell of that name and the chip's
GDS merge must supply the macro. The macro's Liberty view is typical only,
and the constraints derate it by 1.45 late at the slow corner and 0.75 early
at the fast corner.

2. Floorplan and power
======================

The block is a strip of 544.050 x 108.810 um. Symbols enter on the north edge
over their own partition and leave on the south edge below it. The register
port, the test access port and the scan ports are on the west edge. ``clk``
and ``rst_n`` are on the north edge over the center region.

Signals route on M1 to M7 inside the block. M8 and M9 carry VDD and VSS in
straps of 1.6 um at a 5.4 um pitch. The block expects a 50 um bump array over
it, three rows along the strip, with VDD and VSS alternating along each row
and from row to row. The bump centres are at x = 22.025 + 50 j um (j = 0 to
10) and y = 4.405, 54.405 and 104.405 um (build/slioch_cpr/bumps.rpt), and a bump is VDD where its row and
column numbers add to an even number. The static drop inside the block at
power-virus power is 1.12% from these bumps to the partitions' pins and 0.54%
inside a partition, 0.63 V supply, power 190 mW.

3. Timing
=========

Every port delay counts from the mean clock arrival at the block's registers
(doc/interface.rst gives the budgets). The three clocks are asynchronous to
each other, and every crossing inside the block is synchronized. ``rst_n``,
``rp_rst_n`` and ``trst_n`` are asynchronous at their pins. ``trst_n`` must
rise while ``tms`` is high, as IEEE 1149.1 requires.

In scan shift every clock runs at 50 MHz. ``test_mode`` and ``scan_en`` are
static in each mode and must be 0 in mission mode.
