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

The survivors that the mutant check still counts after the second pass
below are given with the reason.

=============================================== ===== ===============================================================
Survivor                                        Level Reason
=============================================== ===== ===============================================================
deskew read pointer reset, 63 - d to 59 - d     top   changes only the address read while the line is empty after
                                                      reset, and that word has valid 0, so its output is forced to
                                                      0. Proved on one deskew line with its SRAM model
derotator ``< -128`` to ``< -127``              top   equivalent: both give -128 at -128; proved on the derotator
                                                      alone, while the command's own proof on the whole top stops
                                                      at its time limit without a verdict
sign bit of the phase delay's tap index         part. the bit is 0 in every state (proved), and set it puts the
                                                      index outside the taps; the two-state simulator of the check
                                                      drops it and runs the RTL, and the bench in four states
                                                      catches it
reset synchronizer ``test_mode`` stuck at 0 at  top   drawn since the test bypass is built from kit cells. With
the mode inverter                                     ``test_mode`` at 1 the second stage is 0 whenever the pin is
                                                      low, so the select follows the pin either way. The command's
                                                      proof leaves out the two cells, so this one is proved with
                                                      the kit's models of them
=============================================== ===== ===============================================================

A top run takes about 9 minutes and a partition run about 3 minutes on 4
cores, most of it in mutants. CI runs both.

Second pass on the survivors
============================

The partition's control mutant ``cfg_enable_last`` stuck at 1 keeps a word
that the RTL drops. When a partition's enable rises, its port register holds
the new value from cycle s, and the change clears both valid lines at the
edge that ends s. The word driven in cycle s - 1 is sampled with the pin
already at 1, but it is written into the deskew line at that same edge and is
lost. The mutant sees no change on a rise, so that word leaves valid in cycle
s + 66. The interface gave no rule for it, and the config run let it leave
either way. doc/interface.rst section 4.3 now gives the place and outcome of
every word around a change, with a table for each direction of the enable,
and the reference model follows the same rule. ``python3 model/cpr_model.py
cases --output build/mutant_probe/cases`` writes the three cases again
identical to tests/cases, because each holds one enable for its whole stream,
and ``python3 model/cpr_model.py check`` passes its 9 checks, the new
``enable_edges`` among them.

The new bench run ``+test=enable_edges +seed=11``, the twelfth, stands in
both design files. It writes ``ENABLE`` in full traffic through FF, 55, AA,
55, AA and FF at two sets of random deskew values, so that each of the three
middle writes turns four subcarriers off and four on. The cycle s cannot be
seen at the ports, so exactly one s between the request and 8 cycles after
``rp_ack`` must give the ``tx_valid`` of all eight subcarriers over the
change. On the RTL it is found 30 cycles before ``rp_ack`` in every write,
the cycle in which the partitions' ``cfg_enable`` port registers change, as a
copy of the bench that reads those registers showed once. A
partition that keeps the word of cycle s - 1 fits s - 1 while the ones turned
off fit s, so no cycle fits. The partition's mutant run catches the mutant
with it (mutant 95). The top's draw does not hold this mutant, so a bench
built by Verilator 5.046 with ``rtl/cpr_subcarrier.v`` replaced by a copy in
``build/mutant_probe/enable_last/``, whose line 169 reads
``cfg_enable_last <= 1'b1;``, was run with the same plusargs. It fails on the
six writes that turn subcarriers both ways, and the same build on the RTL
passes.

.. code-block:: text

   95,control,caught,"test=enable_edges,seed=11",rtl/cpr_subcarrier.v:164: cfg_enable_last stuck at 1
   ERROR at 1300250 ns, cycle 1199: ENABLE 55 to aa: 0 cycles of change between 1074 and 1121 fit
     tx_valid of every subcarrier, expected 1
   BENCH FAIL: 6 errors in test enable_edges

The derotator's ``< -128`` to ``< -127`` and the phase delay's index are
proved by ``make check-mutant-proof`` (``checks/mutant_proof.py``), which
writes an edited copy of the RTL file and an SBY job under build/checks and
runs SymbiYosys with smtbmc and z3 4.13.3 in prove mode at depth 6, from all
flops at zero. The derotator's job is a miter of the RTL and the copy, with
the partition's 20 angles and coefficient table. It shares the logic that the
two hold alike, so that only the saturation and what follows it are left to
the solver. Without that the induction step, which has to match two copies of
every multiplier, had not ended at the 300 s time-out, and that attempt
counts as a failure. A bounded run of the unshared miter to depth 8 passed in
18.7 s. The phase delay's job proves that ``tap * PHASE_W`` stays below 512 at
``PHASE_W`` = 7, so the tenth bit of the index, which the front end adds as a
sign and which the mutant sets, is 0 in every state.

With the sign bit set, the index of the phase delay lies below 0, outside the
448 bits of taps, and the phase is unknown in every cycle. Verilator reads
only the nine bits that such a vector needs, so in the mutant check the
mutant is the RTL and no input can tell them apart. A copy of
``rtl/cpr_phase_delay.v`` in ``build/mutant_probe/phase_sign/`` that indexes
with ``$signed({1'b1, tap_offset})`` passes ``workload``, ``model_case`` and
``enable_edges`` under Verilator. Under the simulator in four states
(``CHECK_SIM`` of tools/checks.mk) the same copy fails ``+test=workload
+seed=1`` from the first valid word, and the RTL passes.

.. code-block:: text

   ERROR at 891000 ns, cycle 790: subcarrier 0: unknown tx_valid 1 or tx_data xxxxxxxxxxxxxxxx
   BENCH FAIL: 46400 errors in test workload

The two survivors at the top that had been shown equivalent by reasoning
only are proved by two more jobs of the same target, with the same solver and
depth. The reset synchronizer's job compares ``rst_n`` of the RTL with that
of a copy whose mode inverter takes 0 at pin A. The kit ships Verilog models
of its RVT cells only, so the job reads the models of INVx1 and AO22x1 from
the kit at run time, without their timing blocks, under the LVT names that
the RTL instantiates. The stages have an asynchronous reset, so the job runs
with ``multiclock on`` rather than async2sync. The clock, ``arst_n`` and
``test_mode`` are then free at every solver step, a reset can fall and rise
between two clock edges, and the stages read 0 in every step in which
``arst_n`` is low. Every order of reset and clock edges is covered in this
way. The two copies share their stages, which start in any state, and the
induction closes at depth 1. A copy of the synchronizer and of its mutant
with the stages reset synchronously, run once outside the target, fails at
step 0 with ``arst_n`` low and the second stage still at 1, so the proof
rests on the asynchronous clear.

The deskew line's job puts one ``cpr_deskew`` and its copy with the reset
value 59 - ``deskew``, each with its own ``cpr_line_ram`` and SRAM model, in
a miter. The SRAM model is read without its planted-fault block, and both
SRAMs are mapped to flops. The miter compares ``out_valid``, ``out_data``
where ``out_valid`` is 1, and ``bist_fail``. Data with valid 0 reaches no
port of the partition, because the angle units give a distance of 0 for an
invalid word, the re-skew line carries the valid bit with the word, and the
derotator puts out 0 for an invalid word. The job also asserts that the
write pointers, valid lines and SRAM words of the two copies are equal, and
that the read pointers are equal or the valid line is empty, which is the
reasoning of the survivor table in a form the solver can check. With these
the induction closes at depth 2. At depth 1 the step fails on ``bist_fail``,
whose read register starts unconstrained there. The SRAM model returns X for
a word read at the edge that writes it, and each copy takes its own free
value there. The miter therefore assumes that ``deskew`` is at most 40, the
largest value that ``DESKEW`` stores (doc/interface.rst section 3.2), and
that ``bist_write`` and ``bist_read`` are never 1 together, as
``cpr_mbist`` decodes them. Under both the RTL never reads a word at the edge
that writes it. Most of the job's 22 s goes to the base case.

``make check-mutant-proof-bad`` runs each job on a change that the design
shows, and all four fail as they must. The derotator's bound moves to -126
and the index bound to 441. The synchronizer's negative ties ``test_mode`` to
0 at pin B2 of the AND-OR cell, the same fault on the other pin, which holds
the core in reset throughout scan. The deskew line's negative inverts bit 2
of the read address in every cycle rather than in the reset value only. The
figures below come from one run of each target after the two jobs were
added. A counterexample gives the RTL's value first.

==================================================== ====== ===== ======== ===================================
Job                                                  Result Depth Wall     Counterexample
==================================================== ====== ===== ======== ===================================
derotator, ``< -127`` against ``< -128``             pass   6     4.8 s    \
phase delay, ``tap * PHASE_W < 512``                 pass   6     0.3 s    \
reset synchronizer, pin A of the inverter at 0       pass   6     0.4 s    \
deskew line, read pointer reset to 59 - ``deskew``   pass   6     21.6 s   \
derotator, ``< -126`` against ``< -128``             fail   6     3.9 s    step 3, 0x81 against 0x80
phase delay, ``tap * PHASE_W < 441``                 fail   6     0.4 s    step 2, ``tap`` = 63
reset synchronizer, pin B2 of the AND-OR cell at 0   fail   6     0.4 s    step 0, ``rst_n`` 1 against 0
deskew line, bit 2 of the read address inverted      fail   6     2.6 s    step 2, ``out_valid`` 1 against 0
==================================================== ====== ===== ======== ===================================

.. code-block:: text

   proof reset_sync_test_mode: PASS (smtbmc z3, depth 6, 0.4 s)
   proof deskew_reset_pointer: PASS (smtbmc z3, depth 6, 21.6 s)
   CHECK PASS check-mutant-proof
   proof deskew_reset_pointer_bad: FAIL (smtbmc z3, depth 6, 2.6 s, counterexample at step 2)
       fails rtl_valid == mutant_valid
       fails !rtl_valid || rtl_data == mutant_data

The sign-off command's figures are not changed by these proofs, and its
mutant check still counts the four as survivors. The two assumptions of the
deskew line's job are not proved there. The first rests on the register's
limit, which the bench tests, and the second on the decode in ``cpr_mbist``.

The mutant and coverage checks ran again on the new bench, with the same
command and 4 cores, into build/signoff_mut_part_r05b and
build/signoff_mut_top_r05b. The partition's run took 5 minutes and the top's
11, 154 s and 511 s of it in mutants. The figures are given below against the
runs of this record and the whole sign-off of r08, whose draw at the top
differs from this record's because the reset synchronizer changed in
between.

============================= ======== ======== ======== ========= ========= ==========
Figure                        Top r05  Top r08  Top r05b Part. r05 Part. r08 Part. r05b
============================= ======== ======== ======== ========= ========= ==========
mutants caught, of 30         28       27       27       29        29        29
control mutants, of 20        20       20       20       19        19        20
lines covered                 100%     100%     100%     100%      100%      100%
branches covered              100%     100%     100%     100%      100%      100%
============================= ======== ======== ======== ========= ========= ==========

The new run also passes the gate-level check on the synthesized and final
netlists of both levels, from three random starts and from all ones
(``--only design,gatesim`` into build/signoff_gates_part_r05b and
build/signoff_gates_top_r05b).
