.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=======================
Slioch-CPR plan review
=======================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and a second time by reading the plan and the
requirements. Each finding below was shown with a failing case. The table gives
the case, its severity, the fix and the test or run that covers it. Bench runs
are named by their plusargs in tb/slioch_cpr_tb.sv, flow runs by their make
target and their record in runs/.

==== ===================================================== ======== =========================================================== ==============================================
No.  Failing case                                          Severity Fix                                                         Covered by
==== ===================================================== ======== =========================================================== ==============================================
R1   A 64-bit word fills the SRAM word, so at d = 0 a gap  medium   one-bit valid line in flip-flops beside each SRAM on the    bench ``test=deskew`` (d = 0, 40 and random,
     in ``rx_valid`` has no path to the symbol select or            same pointers; no read register in the wrapper              random gaps, word-by-word check)
     to ``tx_valid``
R2   A core reset clears the acknowledge one cycle after   high     acknowledge follows the synchronized request and is never   bench ``test=resets`` (``rst_n`` in each cycle
     it rises, so ``rp_clk`` may miss it or see it fall             cleared by ``rst_n``; no new request acknowledged in reset  of a write and of a read)
     before ``rp_req``
R3   Every status scan passes Update-DR, which started a   high     start bit in the MBIST data register; only an update that   bench ``test=mbist`` (polling until done,
     run, so polling restarts the run forever                       loads it as 1 starts a run                                  exactly one run)
R4   Changing ``cfg_deskew`` in traffic repeats, drops     medium   a change of ``cfg_deskew`` or ``cfg_enable`` clears both    bench ``test=config``
     and reorders words with ``tx_valid`` high                      valid lines of that partition
R5   The SRAM's typical-only view derated by 10% is 65 to  medium   derate by the flip-flops' own ratios, 1.45 late at SS and   slow and fast corner timing runs (runs/)
     95 ps optimistic at SS                                         0.75 early at FF; SRAM figures marked as estimates
R6   Port budgets left no room for 100 ps of skew across   medium   budgets count from each level's mean clock arrival; the     flat timing and skew scripts on the first
     the hierarchy                                                  top's tree starts each partition's clock early by its own   routed top (not run yet)
                                                                    insertion delay; rx 0.55 ns, tx 0.60 ns
R7   The 5:1 outline did not close with channels of at    high     outline derived from the strip equation with the real       ``make slioch_cpr-check`` (5:1, gaps at most
     most 10 um                                                     synthesized areas                                           10 um, 52% per partition)
R8   Region areas left out the scan swap and the          medium   outlines sized with every flip-flop counted as SDFHx1       placed utilization in ``make
     center's flip-flops                                                                                                        cpr_subcarrier-check`` and runs/
R9   Angle units overfill a middle third, and the M6      medium   angle band of about half the height; buses spread over the  M6 track report of the top floorplan and the
     corridors overfill                                             whole height of M6, interleaved with the straps             top's global-route overflow (not run yet)
R10  The SRAMs are the IR hot spot (about 13 W/mm2), and  medium   widened M5 straps over each SRAM, M6 straps of both rails   partition and top IR checks, before and after
     partition and top drops could miss each other                  across it at 13 um pitch or less, partition supply pins     each fix (not run yet)
                                                                    only at the top's M6 rows
S1   With ``tck`` stopped, ``trst_n`` cannot clear a       high     the TAP's state, instruction and start request reset        bench ``test=tap`` (``trst_n`` with ``tck``
     synchronously reset TAP, so a start bit that powers            asynchronously from ``trst_n``                              stopped, then a core reset: no run starts)
     up as 1 starts a BIST run in mission mode
S2   The valid lines keep filling during a BIST run, so    medium   the valid bits read from both lines are forced to 0 for     bench ``test=mbist`` (run started and ended
     the last words read from SRAM B leave valid with               the whole run, and the lines are cleared when it ends       in continuous traffic)
     test patterns after the run
S3   A core reset clears the register file while the       medium   read data captured in a hold register when the acknowledge  bench ``test=resets`` (``rst_n`` in each cycle
     acknowledge is still high, so an acknowledged read              rises, not cleared by ``rst_n``, held until the request      of a read)
     returns the cleared value or a mixture                          falls
S4   With levels of +-96 and +-32, a corner point has      medium   nominal levels of +-24 and +-72 (corner magnitude 102),     bench ``test=workload`` (drift through every
     magnitude 136 and does not fit 8 bits at 46% of                 saturation at the equalizer, slicer thresholds at 0 and     quadrant) and the model's phase-error run
     carrier phases                                                  +-48
==== ===================================================== ======== =========================================================== ==============================================
