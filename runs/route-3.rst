route-3: closure of signoff-1's misses
======================================

``make signoff`` in a clean clone with an empty build folder, on the RTL
changed after freeze (commit 5b45c7d: the review's cases T1, T4 and T5 and
packed register arrays) and the flow changes of commits 0d9f57a to
1e328f0, at 10 threads throughout. The outline is the frozen one.

Causes in signoff-1 and what changed
------------------------------------

Clock-pin slew and hold. signoff-1 read 107.5 ps of clock-pin slew at
typical on ``u_covsynth.narrow_valid_reg/CLK`` and -25.4 ps of hold at FF
on 53 endpoints. The tree builder had left leaf buffers 11 to 67 um from
their registers, the ECO moved six of them after routing, and its hold
repair read the parasitics from before the move. The tree stage now moves
each leaf buffer that lies more than 8 um from its registers' centre
there, and gives a register more than 25 um from its clock driver a leaf
buffer of its own. The ECO no longer touches a clock cell and holds them
fixed while it legalizes.

Setup. The worst signoff-1 path runs from ``u_solver.sol_issue[2]_reg``
to ``u_lane_sched.g_lane[1].u_lane.a_imag[3]_reg`` (-9.7 ps at SS). Of its
1,030 ps from clock to D, about 440 ps is the operand select (the decode
of ``sol_issue`` through OR3, AO33 and AO21 levels with two repair
buffers), 330 ps a chain of ten OA21 cells that forms the negation's
carry, and 190 ps the final select and the wire to lane 1, 76 um south of
the solver. The capture clock of lane 1's operand registers, behind the
lane's own gate, arrives 125 ps before the launch clock, which passes
nine delay buffers that the tree builder added to balance the register
tree against the macro tree. Repair may now use SLVT from placement on,
with setup margins of 20 ps in placement and the tree, 15 ps at global
route and 5 ps in the ECO (see the specification, Implementation
margins). No RTL change was made for setup.

Net slew. net6491 was ``place6492``, a BUFx6f that repair had put on the
QN of ``u_lane_sched.g_lane[0].u_lane.res_solver_reg``, lane 0's result
select, driving 87 pins across the lane. It is no enable that spans the
lanes. Every stage that buffers or sizes now has a fanout limit of 32 and
20% slew and capacitance margins.

Register match. Synthesis had turned 21 unpacked register arrays into
memories and mapped them to flops under other names; the sign-off
register check counted the 108 bits of ``diff_abs``. All are packed in
the RTL now.

Tries on the way
----------------

A trial of the new placement and tree stages on the frozen netlist showed
two clock pins over 55 ps at slow: the kernel SRAM behind its ICGx3
(81.2 ps) and ``narrow_valid_reg`` on a branch net 29 um from its
BUFx12f (69.9 ps). The SRAM gates became ICGx5 and far registers got
their own buffer; with both, no pin read over 55 ps.

The first attempt of this run (commit 5c1c183) stopped after the tree
stage by hand:

.. code-block:: text

   setup wns, slow: -86.7 ps        hold wns, fast: -70.4 ps
   clock-pin slew, slow: 71.9 ps    port registers from the mean: 39.0 ps
   [INFO RSZ-0032] Inserted 16099 hold buffers.

A leaf of the always-on tree had two of its five registers 85 um from
its driver (71.9 ps), which the centre move cannot mend, so the far-
register rule now covers leaf nets too. Hold repair with
``-allow_setup_violations`` and its 15 ps margin in one pass had put six
hold buffers on the ``eq_tready`` trunk, ahead of its fanout to the 128
``eq_tdata`` registers, for -86.7 ps of setup there. Hold is now repaired
to the margin without harming setup first, then only the real misses at
any setup cost, then setup once more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold WNS / TNS, fast
     - Overflow / DRC
     - Area
     - Cells
     - Runtime
   * - place
     - +20.0 / 0.0 ps, ideal clock
     - -13.8 ps, ideal clock
     - not routed
     - 19,792 um2 (59%)
     -
     - 158 s
   * - cts
     - +19.5 / 0.0 ps
     - -1.3 / -1.4 ps
     - not routed
     - 21,821 um2 (65%)
     - 128,612
     - 1,136 s
   * - groute
     - +13.7 / 0.0 ps
     - +12.2 / 0.0 ps
     - 0 / not routed
     - 22,231 um2 (66%)
     - 134,013
     - 2,743 s
   * - droute
     - -9.5 / -11.5 ps
     - -4.5 / -4.6 ps
     - 0 / 0 router markers
     - 22,231 um2 (66%)
     - 454,312 with fillers
     - 2,282 s
   * - eco
     - +2.8 / 0.0 ps
     - +6.7 / 0.0 ps
     - 0 / 0 router markers
     - 22,241 um2 (66%)
     - 454,092 with fillers
     - 2,207 s

Placement to global route use estimated parasitics, detailed route and
the ECO the flow's OpenRCX extraction, which equals the one that
sign-off writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - clock-pin slew, slow, flow estimate after the tree
     - not measured (107.5 ps at TT in signoff-1)
     - 52.3 ps (54.6 ps after detailed route)
   * - port registers from the mean, slow, after detailed route
     - 46.7 ps
     - 38.1 ps
   * - mean insertion, slow, after detailed route
     - 488.0 ps
     - 478.4 ps
   * - hold buffers: tree, global route, ECO
     - 1,221, 1,349, 314
     - 18,104, 5,262, 118
   * - leaf buffers moved / registers on their own leaf buffer
     - 0 / 0 (six moved by the ECO)
     - 365 / 147
   * - setup lost from global route to extracted detailed route
     - 7.2 ps
     - 23.2 ps
   * - SLVT share of cells
     - 0.3%
     - 0.5%

Setup lost 23.2 ps between global and detailed route, against 7.2 in
route-2, on two solver paths: the weight drain
(``u_solver.drain_read_entry`` to ``drain_value_q``, 44 levels, -9.5 ps)
and ``u_lane_sched.g_lane[0].u_lane.res_solver_reg`` to
``u_solver.matrix[1352]_reg`` (-2.0 ps). The lanes' operand paths, the
worst of signoff-1, stand at +14.7 ps. The ECO mended both with three
SLVT swaps and repaired hold at 145 endpoints with 118 buffers, on the
extraction of the database it repairs; no clock cell moved.

The hold margin made the tree stage insert 18,104 hold buffers, most of
them on QN to SI shift paths whose neighbours sit on other leaves, for
about 5% of the cell area and a global route of 46 minutes, of which most
went into hold repair on global-route parasitics.

Unit placement
--------------

The picture of route-2's database with the cells coloured by unit
(``make units-picture``) showed the solver across the north half, lane 0
at the centre between the solver, the weight buffer and the filter's
operand loader, and lanes 1 and 2 in the south-east, 76 um east of the
loader and 90 to 112 um from the weight buffer. Placement of this run had
already started when that was read, and placing the lanes with guides
costs a whole run, so route-3 keeps the placer's own placement.

In route-3 (``runs/route-3.png``) the solver fills the centre, lanes 1
and 2 sit in the north-east beside the weight buffer and the solver, and
lane 0 in the south-east. No lane sits next to the operand loader, which
lies in the south-west beside the low staging SRAM, about 100 um from
lanes 1 and 2. The lanes' operand paths from the solver met timing with
14.7 ps to spare after detailed route. Placing the lanes between the
solver, the weight buffer and the loader stays open.

Own checks on the final database
--------------------------------

.. code-block:: text

   10 passed, 0 failed                         (make scan-shift, 8 chains)
   kernel table after shift: 0 of 256 words differ
   kernel table after reset: 0 of 256 words differ
   pass  SLVT share 0.5% (668 of 130114 cells), limit at most 35%
   pass  gated flops 99.2% (17093 of 17229 flops), target at least 90%
   pass  starting utilization 54.20% (flat netlist build/flow/synth.v,
         18161.3 um2 of cells and macros, over the core of
         build/flow/floorplan.odb, 33510.2 um2), target 54% within 1 point

On the netlist of route-2, from before the SRAM wrappers held their
enables in shift, the same scan check found 228 of 256 kernel words
changed.

Not done in this run
--------------------

The lanes were not moved (above). No run measured how much of the 18,104
hold buffers of the tree stage a smaller margin there would save; the
global route's hold repair took most of its 46 minutes.

Sign-off
--------

The sign-off run inside ``make signoff`` (build/signoff/full) and the
release run on the same build (release-1) both end in SIGNOFF FAIL with
28 checks passed and one failed:

.. code-block:: text

   fail final/test=directed,seed=11: fails from seed1, seed2, seed3, ones:
     BENCH FAIL directed: dm_credit_clear rose without a reset at cycle 5871
   error: beat beyond the expected stream of segment 1: tuser 85 tlast 0 ...

The bench run ``directed`` holds scan_en high for 300 cycles, a segment
written for the RTL, where shifting changes nothing. On the final netlist
the chains really shift, so the reset synchronizer and egress take the
shifted state: the block resets itself and sends garbage beats. The
synthesized netlist has no chains yet and passes. The fault is the
bench's, and the fix is to hold rst_n low across the segment and send the
kernel table again afterwards, as the interface asks after a scan test.
It was not made in this run; the item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-2)
     - route-3
   * - setup, worst of both modes and corners
     - -9.7 ps
     - +2.8 ps
   * - hold, worst
     - -25.4 ps (FF)
     - +1.0 ps (FF)
   * - clock-pin slew at typical
     - 107.5 ps
     - 44.0 ps
   * - port registers from the mean
     - 55.7 ps
     - 56.6 ps (limit 58.8)
   * - Liberty slew
     - 377 ps on net6491
     - pass
   * - registers unmatched against the RTL
     - 108
     - 0
   * - power, 273-PRB window at TT (estimate)
     - 27.88 mW
     - 28.36 mW
   * - static drop (estimate)
     - 1.24%
     - 1.18%
   * - gate-level bench runs
     - 24 of 24
     - 23 of 24

Excerpts: ``runs/route-3-timing.txt`` (setup, hold, port budgets and
port-register spread in both modes at SS, TT and FF), ``runs/route-3-
risks.txt`` (root-gate enable, operand-isolation enables, SRAM buses at
SS) and ``runs/route-3-paths.txt`` (the sign-off command's worst setup
path at SS and worst hold path at FF). The worst hold path runs from
``scan_in[6]`` to an SI pin at +1.0 ps at FF; the port registers lie
within 58.7 ps of the mean at SS in the views' count, which includes the
reset synchronizer's first register (limit 58.8 ps).
