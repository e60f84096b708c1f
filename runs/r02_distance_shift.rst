.. ===========================================================================
.. r02_distance_shift.rst : sizing of the distance shift with the model
.. ===========================================================================

================================
r02: distance shift and width
================================

The reference model (``python3 model/cpr_model.py figures``) ran 200,000
cycles of random 16-QAM on all eight subcarriers with a common Wiener laser
phase of 100 kHz combined linewidth, at Es/N0 of 12, 16 and 20 dB, for
``DIST_SHIFT`` 2 to 5 and a floating-point reference. The table gives the RMS
phase error in mrad and the number of cycle slips at 12 dB, at N = 16.

========== ========= ========= ========= ===============
Distance   12 dB     16 dB     20 dB     Slips at 12 dB
========== ========= ========= ========= ===============
float      52.2      37.1      35.1      0
shift 2    1979      39.3      35.2      13,014
shift 3    1642      37.5      35.1      5,301
shift 4    1234      37.2      35.1      4,871
shift 5    742       37.3      35.2      1
========== ========= ========= ========= ===============

The planned shift of 3 saturates the 6-bit distances so early that the
estimate slips thousands of times near a soft-decision FEC threshold. A shift
of 5 matches the floating reference at 16 and 20 dB and does not slip at 13 dB
(one slip at 12 dB). ``DIST_SHIFT`` = 5 was chosen. At N = 20 and 16 dB the RMS
error is 33.2 mrad (float) and 33.3 mrad (shift 5). A width of 7 bits removes
the last slip at 12 dB but adds 160 wires into the center and a 13-bit window,
so ``DIST_W`` stays 6. model/README.rst holds the full table.
