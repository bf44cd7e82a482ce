function-5: slot credits and the beats before dm_credit_clear
==============================================================

Release 1.2 (commit b0f7ea5) has two interface faults in tce_ingress that
none of the bench runs reached.

A slot packet was taken as credited whenever the next bank was free
(``slot_credit_ok = ~slot_loaded[write_bank]``). A bank is free from the
cycle before its credit is on ``dm_slot_credit``, and the bank that a
discarded credited packet would have taken stays free while its credit is
owed. A packet begun without a credit in those cycles was decoded a cycle
after it was sampled, found the bank free and was accepted. Ingress now
counts the slot credits that the demapper holds, each from the cycle after
its pulse, less each credited slot packet, and judges the first beat by
that count (commit 31634b1).

``dm_credit_clear`` was registered from the internal reset and rose an
edge after it. With ``rst_n`` driven low in cycle t, the internal reset is
high from t+3, which cleared ``in_valid_q`` and the kernel write enables,
while ``dm_credit_clear`` rose only in t+4. The beat of t+3 was never
taken, and the kernel write of the beat of t+2 was cancelled. The
register now sits in tce_reset_sync, rises with the internal reset and
falls an edge after it as before, and ``krn_ce`` and ``krn_we`` have no
reset, so the write of a beat taken before the reset completes.

Cases
-----

``slotcredit_case`` and ``clearkernel_case`` in ``tests/gen_cases.py``
write the stimulus and the reference model's expected beats. Both run in
``make bench`` (``BENCH_EXTRA_RUNS``) and so in ``make test`` and CI. The
twelve locked runs and the testbench are unchanged. Cycles below were
read from a trace bound into a scratch build of the mended RTL, with the
equalizer always ready.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles
     - Position
   * - slotcredit 1a, first
     - C's first beat 2000, A's pulse 2002
     - p-2
   * - slotcredit 1a, second
     - C 6188, pulse 6189
     - p-1
   * - slotcredit 1a, third
     - C 10377, pulse 10377
     - p
   * - slotcredit 1b, first
     - P1 13062, P2 13063, P1's credit 13065
     - t+1, credit in t+3
   * - slotcredit 1b, second
     - P1 16311, P2 16313, P1's credit 16314
     - t+2, credit in t+3
   * - clearkernel, first
     - beats 481 to 487, ``rst_n`` low from 485
     - last beat in t+2
   * - clearkernel, second
     - beats 2426 to 2432, ``rst_n`` low from 2431
     - last beat in t+1

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2's RTL (``make bench-credit-1.2``)
     - Mended RTL (``make bench``)
   * - slotcredit
     - fails: the header of sequence 2 carries C's first PRB 87 and error
       count 0, then ``BENCH FAIL slotcredit: watchdog after 100000
       cycles``, stalled on slot credits
     - pass
   * - clearkernel
     - fails: ``BENCH FAIL clearkernel: 96 errors``, from the t+2 pass
       (word 8c+5 old); the t+1 pass matches
     - pass
   * - the other 13 runs
     - pass
     - pass, 15 of 15 in all

Scratch copies that each kept one sub-scenario failed alone on 1.2's RTL
and passed on the mended RTL, and a control with C at p-3 passed on both.
``signoff run --only lock,design,bench,coverage,mutants`` on commit
31634b1 (run function-5) passed: coverage 99.17% of lines and 98.65% of
branches, mutants 86.7% of all and 95.0% of control. Its five survivors are
release 1.2's: two on the root gate's enable, the staging gate's test
enable, the staging SRAM's access enable (``runs/area-1.rst``) and one
majority bit of lane 4's square tree (commit 3f883e2), each caught by a
probe of ``make bench``.

Weaknesses
----------

The release cycles of slotcredit's first three passes come from the trace.
If the pulse moved one or more cycles earlier, the third pass would send
C while the bench holds a credit, and the bench stops the run. If it
moved three or more cycles later, all three passes would leave the window
and still pass, so the releases must be traced again after a change to
the filter's or the egress's timing. clearkernel assumes that
``dm_credit_clear`` rises in t+3.
