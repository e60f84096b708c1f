.. ===========================================================================
.. r05_mutants_coverage.rst : mutants and coverage of the testbench
.. ===========================================================================

======================================
r05: mutants and coverage of the bench
======================================

The sign-off command's mutant and coverage checks ran at both levels with 4
cores (``signoff run ... --only lock,design,bench,mutants,coverage``). The
first run, on the nine runs of the testbench, failed the top's bar.

============================= ============ ============ ============ ============
Figure                        Top before   Top after    Part. before Part. after
============================= ============ ============ ============ ============
mutants caught, of 30         24           28           26           29
control mutants, of 20        20           20           19           19
lines covered                 99.3%        100%         100%         100%
branches covered              92.9%        100%         100%         100%
============================= ============ ============ ============ ============

The survivors of the first run, and the checks that now catch them:

* An Update-IR that went to Capture-DR, and controller branches never taken:
  scans that pause in Pause-IR and Pause-DR and go from Update straight into
  Select-DR-Scan, and a check of the instruction register's capture value.
* A clock gate that stopped the partition's angle array with a word still at
  the select stage: disable and re-enable of every subcarrier with idle
  inputs, at each position of the change against the words in flight; the
  estimate must hold.
* The compare of SRAM A and the fail flag of a second macro, which the single
  planted fault in SRAM B of partition 2 never reached: two more BIST runs
  with faults in SRAM A of partition 6 and SRAM B of partition 5.
* The test-mode bypass of the reset synchronizer: a core reset with
  ``test_mode`` at 1.

The survivors that remain are given below with the reason no test catches
them.

=============================================== ===============================================================
Survivor                                        Reason
=============================================== ===============================================================
deskew read pointer reset, 63 - d to 59 - d     changes only the address read while the line is empty after
                                                reset; that word has valid 0, so its output is forced to 0
derotator ``< -128`` to ``< -127``              equivalent: both give -128 at -128; the proof did not end
                                                within its minute
sign bit of the phase delay's tap index         the simulator cuts the index to its width, so the mutant
                                                behaves as the RTL
``cfg_enable_last`` stuck at 1 (partition)      keeps the word that enters the line in the cycle the enable
                                                goes from 0 to 1; that word was driven with the enable at 0,
                                                and the interface leaves it unchecked
=============================================== ===============================================================

A top run takes about 9 minutes and a partition run about 3 minutes on 4
cores, most of it in mutants. CI runs both.
