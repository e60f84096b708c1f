.. ===========================================================================
.. r01_first_synthesis.rst : first cell count and the number of test angles
.. ===========================================================================

=====================================
r01: first synthesis and N_ANGLES
=====================================

The first synthesis of ``cpr_subcarrier`` ran at ``N_ANGLES`` = 16 with every
flip-flop mapped to DFFHQNx1 and the register policy set to keep (make target
``cpr_subcarrier-synth``, slow corner, LVT and SLVT).

============================ ==============
Figure                       N_ANGLES = 16
============================ ==============
instances                    13,478
flip-flops                   3,138
cell area, flops as SDFHx1   2,254 um2
SLVT share                   6.3%
============================ ==============

The plan estimated 26,000 instances for a partition and 15,000 for the top's
own logic, 223,000 in all. At 16 angles the hierarchy came to about
8 x 13,500 + 9,700 = 118,000 synthesized instances. The angle units are the
only part that grows with ``N_ANGLES``, so the largest legal value, 20, comes
nearest the estimate, and it was chosen. No logic was added to reach a size.

After the change (and ``DIST_SHIFT`` = 5, record r02) synthesis gave the
figures below, at commit e240608.

============================ =============== ====================
Figure                       cpr_subcarrier  slioch_cpr (own)
============================ =============== ====================
instances                    13,399          9,748
flip-flops                   2,651           3,767
cell area, flops as SDFHx1   2,120.6 um2     1,933.8 um2
SRAM area                    458.6 um2       0
SLVT share                   7.2%            1.9%
============================ =============== ====================

The squarer shrank with the larger shift (errors are clipped at 45 instead of
23), which offsets the four extra angle units. The placed hierarchy holds
8 x 13,824 + 16,962 = 127,554 instances without taps (r03), against the
estimate of 223,000. The size target is listed as missed in the README.
