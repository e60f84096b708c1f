.. ===========================================================================
.. r04_first_bench.rst : first testbench runs and the faults they found
.. ===========================================================================

====================================
r04: first testbench runs on the RTL
====================================

The first runs of the top-level testbench on the first complete RTL passed six
of nine runs. The runs ``resets``, ``config`` and ``regport`` failed on two
faults of the partition.

* After ``rst_n`` fell, ``tx_data`` still carried derotated words for two
  cycles while ``tx_valid`` was already 0 (for example cycle 2197 of the
  ``resets`` run, subcarrier 0, ``1818b81818484848`` where 0 was due). The
  output port data registers now clear on reset.
* At each change of ``DESKEW``, the word passing from the deskew line to the
  re-skew line in the cycle of the change stayed valid and left at the wrong
  delay (subcarrier 5, deskew 20 to 32: word 1101 in the place of word 1089).
  The clear of the valid lines now also drops the word read at that edge.

After the fixes all nine runs passed. Moving to ``N_ANGLES`` = 20 then failed
the ``config``, ``regport`` and ``mbist`` runs on the ``PHASE`` register check,
because the testbench padded the 7-bit phase word as if it had 6 bits. With
the padding derived from the phase width, all nine runs pass in 2.5 s in
Verilator.
