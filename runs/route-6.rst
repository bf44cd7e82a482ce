route-6: release 1.1, make signoff from a clean checkout
========================================================

route-6 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`` in a new clone
of commit 095442c with ``build/`` linked to an empty folder and an empty
HOME. It ran on its own to the end in 8,091 s (2 h 15 min) and exited 0:
the flow to GDS, ``make cts-check`` and ``make cts-check-fault``, the own
checks on the final database with their failing cases, the hand-off views
with their checks, the timing and known-risk reports, the unit picture
and the sign-off command, whose run ended with **SIGNOFF PASS** (29
checks pass; not applicable: frozen, antenna, rebuilt, levels, faults).
release-6 is ``signoff run signoff/taberg_ce.toml --release -j 8`` on the
same build: **SIGNOFF PASS**, 29 checks pass, none pending, in 1,817 s
(check lines in ``runs/release-6.txt``). The command refuses
``--release`` and ``--record`` in one run, so record-6 is a separate
whole run with ``--record`` on the same build (SIGNOFF PASS, 28 checks,
the record check not applicable): it wrote 18 figures to
``runs/signoff.csv``, equal to record-5's, so the file's content did not
change.

Commit 095442c differs from route-5's commit ae767b9 in no flow script,
constraint or synthesis input: the RTL change of 49bd665 gives the same
netlist, and the rest are documents, records, the ``[[retimed]]`` list of
the sign-off configuration and the scan flush (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - route-5 (s)
   * - synthesis
     - 140
     - 160
   * - floorplan, grid
     - 9
     - 10
   * - global placement
     - 573
     - 597
   * - placement
     - 109
     - 105
   * - tree
     - 545
     - 538
   * - global route
     - 360
     - 378
   * - detailed route
     - 1,482
     - 1,381
   * - ECO
     - 115
     - 98
   * - GDS
     - 19
     - 16

The flow took 56 minutes, and the own checks, views, picture and the
sign-off run (1,687 s) the remaining 79. ``build/flow/synth.v``,
``eco.odb`` and ``eco.def`` equal route-5's byte for byte (SHA-256), so
route-5's records of the layout, the hold buffers by class, the paths and
the lanes (``runs/route-5.rst``, ``runs/route-5-paths.txt``,
``runs/route-5.png``) describe this build too. Only the GDS differs in its
bytes, as its header carries the time at which it was written.

Sign-off
--------

The sign-off run of ``make signoff`` (``build/signoff/full``) gave
SIGNOFF PASS with route-5's figures: setup +9.2 ps at SS and hold +8.8 ps
at FF (both modes), clock slew 47.3 ps, port registers 34.5 ps from the
mean arrival, clock skew 132 ps, IR drop 1.03% (estimate), power
26.14 mW in the 273-PRB window (estimate; 15.46 mW of it the macros'),
82,099 placed cells, 77,310 synthesized, utilization 61.7% as placed,
lines 99.2% and branches 98.6%, mutants 90.0% and 95.0% (the four
survivors listed in the README), 24 of 24 gate-level runs, DRC on 62 of
308 windows with no marker outside the 17 rules that stock blocks break,
LVS and routing clean, register match 7 of 7 with 329 of 37,525 compare
points on 20,000 random cycles.

Own checks
----------

- ``make cts-check`` on the tree stage's database and ``make scan-shift``
  on the final one: the target check passes, all 12,094 flops shift
  through the 8 chains (1,511 and 1,512 flops), the synchronizer's first
  stage ends no chain, and the kernel table follows the interface's
  scan-test rule: 0 of 256 words differ after the shift, 1 of 256 after
  the scan test and its reset (written by the functional edges that
  follow the shift, which the interface allows), and 0 of 256 of a
  second table sent after the reset. ``make cts-check-fault`` and
  ``make scan-shift-fault`` fail as they must: the split synchronizer
  pair, chain 3 with a flop skipped, and the kernel SRAM enabled in
  every shift cycle (256 of 256 words differ after the shift).
- ``make scan-kernel-outside-reset`` (not part of ``make signoff``, a
  listed miss) was run on route-5's tree-stage and final databases, which
  equal this build's: the table shifted with ``rst_n`` high and given one
  functional edge before the reset differs in 1 of 256 words, the
  comparison that stopped route-5.
- ``make reset-x``: no control output unknown after the minimum reset;
  the run without a reset fails as it must.
- ``make shares``: SLVT 0.9% (709 of 82,099 cells), flops behind gates
  99.1% (11,985 of 12,094), starting utilization 54.59%; each check fails
  on its doctored input.
- ``make power``: standard cells 1.208, 3.547 and 10.660 mW in the idle,
  68-PRB and 273-PRB windows at TT, ratios 11.3% and 33.3% against 15%
  and 40%; the fault run fails as it must.
- Views: every view reads back; the Liberty views against flat timing
  differ by at most 1.8, 1.6 and 1.5 ps at SS, TT and FF on 430 arcs,
  none over 2 ps, and the fault copy fails on 427 arcs.

Scan flush
----------

Until commit 095442c the scan flush shifted with ``rst_n`` high, gave one
functional edge on the shifted state, then reset the block and compared
the kernel table after that reset. route-5 failed that comparison on the
tree-stage and final databases (1 of 256 words; 0 on 1.0's databases,
whose shifted state left the kernel SRAM disabled). The interface
(Reset and credit clear, and Kernel packet) runs a scan test inside a
reset and states that the functional edges after a shift, before the
reset takes hold, and the capture cycles run on shifted state and can
write the table, which is therefore sent again after a scan test; the
design review's finding on SRAMs in scan gives the same rule. No design
without a test-mode input or an unscanned flop can keep the table over
those edges, so the comparison asked for more than the interface
promises. The flush now follows the interface's rule (above), keeps the
comparison after the shift as its pass condition, and adds a second
table sent after the reset. On route-5's final database the new sequence
also found 1 word written by the edges after the shift, with ``rst_n``
low throughout, as the interface foresees. The old sequence is kept as
``make scan-kernel-outside-reset`` and stays a listed miss.
