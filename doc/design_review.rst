Design review
=============

The plan was reviewed before design work by readers who had no part in
it, in two rounds. Each finding below gives the failing case, its
severity, the fix that the specification now holds, and the bench run or
implementation run that covers it. Bench runs are named by their
plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The demapper runs up to 16 PRBs ahead, so slot n+1's packet arrives
       while slot n's last PRBs wait in staging, and one register set would
       solve them with slot n+1's parameters.
     - serious
     - Two banks of slot parameters, kernel words and lags, a bank bit in
       every PRB descriptor, and slot credits so that a third slot packet
       cannot arrive while both banks are in use.
     - bench run slots
   * - R2
     - A DMRS beat right after a slot packet with first PRB 272 needs the
       Gold state 4,864 steps ahead, and symbols at 273 PRBs arrive back to
       back.
     - serious
     - Seeds and first PRB in beat 0, the start state from a table of 36
       windows and three short jumps with x2 expanded four bits a cycle
       (J = 9, release 1.1; nine jumps and J = 10 in 1.0), a 16-beat slot
       packet, and the next symbol's state formed during the current
       symbol.
     - bench runs config (first PRB 272) and workload (273-PRB symbols
       back to back)
   * - R3
     - A slot packet after idle wakes the root gate briefly, and covariance
       synthesis stops partway through its kernel reads.
     - serious
     - The kernel words are read by ingress on the always-on branch during
       the slot packet itself and kept in the slot bank's staging rows. The ingress flag
       covers a bank that waits for its lags, the solver flag covers
       tce_covsynth, and the solver waits for ready lags.
     - bench run idle (slot packet after long idle)
   * - R4
     - After a reset of the block alone the demapper's credits and the
       block's disagree, and staging is overwritten.
     - serious
     - dm_credit_clear, the demapper abandons its packet, and 192 credits
       are returned afterwards.
     - bench run resets
   * - R5
     - A flat kernel at zero noise, or two pure Doppler tones, make the
       matrix singular and saturate every weight.
     - serious
     - A noise floor on the diagonal of both matrices and a pivot floor
       before the reciprocal, both in the reference model.
     - bench run rank
   * - R6
     - A broadcast weight fills 3 lanes only in passes of 3, 3 and 2, so
       the filter takes 222 cycles, not 192.
     - serious
     - The filter order is stated, solver operations use the free
       lane-slots, and LANES goes to 4 if the interval exceeds 380.
     - bench run workload (FIGURE cycles_per_prb_symbol)
   * - R7
     - Two kernel lags per beat outrun the kernel SRAM's single port.
     - serious
     - One kernel word per beat. Kernel reads happen only during slot
       packets, so a write never meets a read.
     - bench run config
   * - R8
     - The time-interpolation weights have no storage.
     - serious
     - One set of time weights in the weight buffer (28 words), copied into
       the reorder bank as the slot header.
     - bench runs rank (header checked at 4 DMRS symbols) and config
   * - R9
     - The power windows took their duty from the 380-cycle bound.
     - serious
     - Windows from a real slot schedule, with their measured duty
       reported.
     - bench runs workload, load68 and idle (window figures) and ``make
       power`` on the routed database: windows 65.34% and 16.50% busy
       against their slots' 65.35% and 16.50% (run signoff-1)
   * - R10
     - A one-cycle reset with the root gate closed ends before the first
       gated edge.
     - minor
     - The internal reset is stretched to 16 cycles and forces the gate
       open, and rst_n has a minimum length of 3 cycles.
     - bench run resets
   * - R11
     - Port registers sit on the always-on and the gated branch, and the
       tree builder balances them coarsely.
     - risk
     - Both branches are balanced at the port registers, and port skew is
       read after the clock tree is built.
     - port skew read after each stage from the tree on: within 50.7 ps
       of the mean after the tree and 46.7 ps after detailed route,
       against 58.8 ps (run route-2); the sign-off clocks check reads
       55.7 ps at SS on the 294 port registers and passes (run signoff-1)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of the demapper alone leaves its credit count at zero while
       the block believes it has returned them all.
     - serious
     - The demapper and the block share a reset at chip level, stated as
       an integration rule in the interface.
     - integration rule; no bench run
   * - S2
     - A slot packet dropped while both banks are busy leaves its pilots
       to be processed with another slot's parameters.
     - serious
     - Slot credits on dm_slot_credit, two after reset and one per freed
       bank. The drop rule is gone, and a packet sent without a credit is
       a protocol error.
     - bench run slots
   * - S3
     - A kernel packet right after a slot packet changes the kernel that
       the earlier slot reads.
     - serious
     - The slot's 12 kernel words are read during its own packet, so a
       kernel packet affects only later slots.
     - bench run config
   * - S4
     - A 40,000-cycle window inside the busy part of a slot has a duty of
       100%, so an idle figure can pass against the wrong full load.
     - serious
     - Each loaded window lies across a busy-to-idle boundary so that its
       busy fraction equals the slot's, and the power run fails if they
       differ.
     - rule in the specification; ``make power`` fails on a duty more
       than one point from the slot's (run signoff-1)
   * - S5
     - After a reset in mid-packet the demapper's remaining beats are
       decoded as a new packet.
     - serious
     - dm_credit_clear makes the demapper abandon its packet and slot, and
       its next beat starts a configuration packet.
     - bench run resets
   * - S6
     - Two slots' time weights do not fit the weight buffer, and a short
       slot can overwrite the previous slot's set before its header is
       written.
     - serious
     - One set of time weights. The solver writes the next set only after
       the filter has copied the current one into the header.
     - bench runs rank (header checked at 4 DMRS symbols) and config

Third round
-----------

The interface as changed after the second round was read again against the
requirements, with the specification, interface and RTL as built. Each
case below was then run as a directed test on the design as it stood, and
fixed where it failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A slot packet that passes the credit check but is discarded for its
       length or fields returns no slot credit, so two such packets leave
       the demapper without slot credits while both banks are free.
     - serious
     - The discard of a packet that holds a credit pulses dm_slot_credit.
       A packet sent without a credit still returns nothing. Failed on the
       frozen RTL, fixed in the RTL.
     - bench runs directed and errors; the bench asserts in every run that
       the demapper's slot credits, the credits owed and the loaded banks
       add up to two
   * - T2
     - The interface said that the demapper cannot stall a packet or a
       DMRS symbol, which a 3,276-beat symbol against 192 credits makes
       impossible.
     - moderate
     - A beat is sent only while a credit is held, and a pause is allowed
       between any two beats of every packet and symbol. The RTL already
       handled pauses, so the text alone was wrong.
     - the bench's demapper checks the rule in every run, among them
       workload and the full 257-beat kernel load of directed
   * - T3
     - A reset at beat 100 of a kernel packet leaves a table of mixed old
       and new words, and a slot whose class straddles them reads both.
     - serious
     - A demapper that abandons a kernel packet sends the whole table
       again before its next slot packet (interface rule). No RTL change.
     - bench run directed (reset after 100 kernel beats, table sent again,
       a straddling class checked against the model)
   * - T4
     - When slot B's packet is split by slot A's last symbol, B's first
       pilots are descrambled from A's Gold start state.
     - serious
     - Each bank keeps its own start state, jumped from its own slot
       packet. Failed on the frozen RTL, fixed in the RTL.
     - bench run directed (that order, different seeds); the bench asserts
       in every run that the start state at each symbol's first pilot is
       the symbol's seed jumped by 1600 + 12 times its first PRB
   * - T5
     - In scan shift the kernel SRAM's gate is open and its enables come
       from scan flops, so shifting writes random words into the table.
     - serious
     - Every SRAM wrapper holds chip and write enable off while scan_en is
       high. Functional edges after shift, before the reset acts, and the
       capture cycles of a scan test still run on shifted state, so the
       table must be sent again after a scan test, and a scan test runs
       inside a reset (interface, Reset and credit clear).
     - gate-level scan check (make scan-shift), which fails on the netlist
       from before the fix (228 of 256 words changed); the bench asserts
       in every run that no SRAM is enabled while scan_en is high; bench
       run directed holds scan_en high for 300 cycles inside a reset,
       sends the table again and checks a slot that reads it, on the RTL
       and on the final netlist (the sign-off gate-level runs from four
       start states, run recheck-3)

Release 1.1 area recovery
-------------------------

The plan of release 1.1 was read once against the requirements, the plan
and the released project. Nothing was run in that review. Each case was
then covered as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The macros' spare words cannot hold the filter's operand file,
       because lanes 0 and 1 read different staging rows in one cycle, and
       only staging rows 192 to 255 are free.
     - serious
     - The operand file stays in flops (one bank of 12 rows, loaded once the
       filter has finished the PRB before). Only the slot banks' kernel
       words and lags move into staging rows 192 to 255, behind the ingress
       write, and the solver's four lag reads per PRB are counted in the
       interval.
     - the twelve bench runs unchanged; workload run interval 342 cycles
       with the move alone, 335 with the whole set (run area-1); a probe
       asserts that a kernel word and a pilot row never share a write
       cycle
   * - A2
     - A hold margin derived again at global route cannot fall below 15 ps,
       and harm from the HB cells shows only after routing.
     - serious
     - The margin stays at 15 ps. Only HB1xp67 to HB4xp67 leave the
       don't-use list. A hold change is kept only after a routed,
       extracted run with hold met at FF in both modes, no router marker
       and a clean deck.
     - run hold-1: 4,899 hold buffers in place of 24,482 (by class in the
       record), hold +9.3 ps at FF in both modes, no router marker, DRC
       and routing checks pass
   * - A3
     - Chains ordered again leaf by leaf can split the reset
       synchronizer's two stages, and the target check ran only on the
       placed database.
     - serious
     - The reorder keeps the pair as one entry and the chain lengths within
       2 flops. ``make cts-check`` runs the target check and the scan
       flush on the tree stage's database.
     - ``make cts-check`` in runs hold-1, route-5 and route-6 (the target
       check and the shift through every chain pass in each; route-5's
       flush failed its kernel-table comparison after a shift outside a
       reset, which asked for more than the interface promises, and the
       flush now follows the interface's scan-test rule, the old sequence
       kept as the listed miss ``make scan-kernel-outside-reset``);
       ``make cts-check-fault`` shows the target check failing on a copy
       whose pair was split
   * - A4
     - Synthesized area and the RTL bench show neither the logic depth nor
       the growth in repair of a candidate, and the bench runs no register
       match.
     - serious
     - Each candidate is kept only after a placement with repair at SS
       under the 5% derates and the register match on its netlist, and
       the outline was fixed only after a placement of the whole set.
     - run area-1 (every candidate, kept or not, with placed area, slack,
       power and register match)
   * - A5
     - The cuts lower full-load power faster than idle power, so the idle
       ratio can pass 15%.
     - serious
     - The power windows are measured from the tree stage on, and each
       candidate reports idle and full-load power beside its area.
     - runs area-1 (placement, candidates compared) and route-5 (tree
       stage and final database)

Release 1.2 power recovery
--------------------------

The plan of release 1.2 was read once against the requirements and the
plan, with release 1.1's figures, and release 1.1 itself was reviewed.
Nothing was run in either review. Each case was then covered as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The register match lists 48 register bits that synthesis removes
       under ``[[retimed]]``, so what they feed rests on random runs.
     - serious
     - Each of those registers holds only the bits that the function
       reads: the lanes' sum and carry rows lose their constant bits,
       ingress's scaled noise sum the bits below the shift, the
       reciprocal's seeds their constant top bit. The table is gone. The
       328 points that still rested on random cycles without it were the
       products of multipliers that synthesis Booth-codes and the RTL wrote
       as ``*``, and five registers holding bits that only synthesis found
       constant; the multipliers and ingress's lane sums are now written as
       explicit Booth rows and carry-save trees, as the lanes are, and
       those bits are no longer stored.
     - ``signoff run --only rtl`` on the placed netlist: every point
       proved, none on random cycles (0 of 37,431, commit 582cbe4); the
       sign-off run of route-7
   * - B2
     - A discarded one-beat slot packet followed at once by a slot packet
       started the bank's job on the old seed and first PRB in release
       1.0, and no committed case reaches it.
     - serious
     - The directed case slotdrop runs in ``make bench`` and CI.
     - run function-4: slotdrop passes on 1.1's RTL and fails on 1.0's
       (216 beats, ``make bench-slotdrop-1.0``)
   * - B3
     - The worst setup path of 1.1, the solver's operand-group read, was
       launched through eight delay buffers and captured through lane 2's
       operand gate, and a new tree moves both ends.
     - minor
     - The path is read again on the final database; the read is
       restructured in RTL if it goes negative.
     - run route-7: lane 1's operand paths at -6.6 ps after detailed
       route, mended by the ECO's sizing; the worst path of the final
       database is the solver's issue_group to sol_base at +8.0 ps, so no
       RTL change
   * - C1
     - Deepening a shallow subtree at its top puts an SRAM gate's delay on
       the always-on branch.
     - serious
     - No delay in front of any gate. Each gate's delay goes behind it,
       a buffer first and delay cells after, and the SRAM gates get none
       in front.
     - run tree-1 (always-on branch 0.275 mW in idle, 0.007 mW of it in
       delay cells, t9); run route-7 (idle window on the final database)
   * - C2
     - Leaves sized for 60 ps at TT give about 85 ps at SS.
     - serious
     - Leaves are sized for 55 ps at SS, inner buffers for 45 ps at the
       inputs that they drive, and TT serves only for power.
     - run tree-1 (slew at SS and eq_ port registers for each tree); run
       route-7 (clock-pin slew at TT in the sign-off run)
   * - C3
     - Hold changes accepted at FF alone can fail at SS on an SRAM read
       bus.
     - serious
     - Hold is met at SS, TT and FF in both modes on the routed,
       extracted database, and each SRAM's clock is brought to the
       registers' mean arrival.
     - run record-7: hold +8.0 ps at FF, +16.8 ps at TT, +21.4 ps at SS
       in the functional mode and +9.6 ps at FF in shift; run route-7:
       3,460 hold buffers by class, none fed by an SRAM output; run
       route-8 (the same build from a clean checkout, ``make
       views-sram``): SRAM read hold at least +79.5 ps at SS
       (u_sram_staging.u_ram_low), +109.8 ps at TT and +121.0 ps at FF,
       SRAM write hold at least +8.0 ps at FF, all estimates on the
       typical-only SRAM views (``runs/route-8.rst``)
   * - C4
     - 0.85 mW is 29.6% below 1.208 mW.
     - minor
     - The idle limit is 0.846 mW.
     - ``make power`` holds the idle figure to 0.846 mW and the full-load
       figure to 9.59 mW, and fails on release 1.1's figures
   * - C5
     - The plan said that the 68-PRB ratio can rise because its window is
       mostly idle.
     - minor
     - A cut of idle power lowers both ratios; both limits stay.
     - ``make power`` (ratios 6.3% and 29.4% at the tree stage, run
       tree-1 t9)
