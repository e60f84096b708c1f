.. ===========================================================================
.. r28_reset_crossings.rst : reset crossings judged in mode mbist
.. ===========================================================================

==================================================
r28: reset crossings of rst_n and rp_rst_n in mbist
==================================================

Every top configuration took ``rst_n`` and ``rp_rst_n`` as a ``reset``
crossing in ``func`` only, and as scheme ``other`` in ``mbist``, with the
reason that the BIST mode's case analysis cuts the search through the reset
synchronizers. That case analysis holds ``u_mbist.busy_q`` and the eight
``bist_active_q`` broadcast registers, none of which lies between either
pin and its synchronizer, and the ``rp_clk`` domain holds no BIST register.
The ``other`` entry was written with the first whole sign-off of the top,
beside a ``func`` failure that the kit-cell reset bypass later mended, and
no run record gives an ``mbist`` failure. With ``other`` the sign-off takes
the crossing on its reason alone and never judges the reset crossings of
the mode in which March C- runs.

The ``reset`` entry of signoff/slioch_cpr.toml now lists ``modes =
["func", "mbist"]`` and the ``other`` entry for ``mbist`` is gone. The
configurations of releases 1.1 to 1.5 were written again from it by their
generators (``make eco-config grade-config lp-config spare-config
metal-config``), which changed only those lines.

1. Runs
=======

``signoff run signoff/NAME.toml --only crossings -j 2 --out
build/crossings33/NAME`` ran on each top's final netlist, rebuilt from
synthesis on this machine to the released digests of
flow/released_layouts.sha256. The partitions' sign-off views that the
top configurations of releases 1.2 to 1.5 read came from a run of the
partition's parasitics check (``--only parasitics`` into
build/signoff/LEVEL) and the release's view target (``make
lp-partition-views``, ``make grade-partition-views``), and from release
1.4's whole partition sign-off for releases 1.4 and 1.5.

.. code-block:: text

   slioch_cpr        PASS  crossings    14 of 14 items passed, 118 s
   slioch_cpr_eco    PASS  crossings    14 of 14 items passed, 128 s
   slioch_cpr_1100   PASS  crossings    14 of 14 items passed, 104 s
   slioch_cpr_lp     PASS  crossings    14 of 14 items passed, 132 s
   slioch_cpr_spare  PASS  crossings    14 of 14 items passed, 117 s
   slioch_cpr_metal  PASS  crossings    15 of 15 items passed, 123 s

In each run the check lists the same four reset endpoints in ``mbist`` as
in ``func``: ``u_core_reset_sync.stage1`` and ``stage2`` from ``rst_n`` and
``u_rp_reset_sync.stage1`` and ``stage2`` from ``rp_rst_n``, each under
``reset/rst_n`` in crossings/crossings.tsv. Its notes still list
``other/rst_n`` as not verified, which is the ``shift`` entry, where
``test_mode`` passes the pins through the synchronizers.

The first attempts at releases 1.2 to 1.5 stopped in 2 to 21 s, because
the partition views or the 1.1 GHz grade's patched copy were not yet
written in this build folder (``there is no file
build/lp/partition_views/cpr_subcarrier_ss.lib``); each passed once they
were.

2. Result
=========

No configuration needed the ``other`` entry, and no design change followed.
Release 1.6's configuration, written from release 1.5's, carries the same
entry, and its whole sign-off judged it (run r30). Specification table
11.1 names the ``reset`` scheme in ``func`` and ``mbist``.
