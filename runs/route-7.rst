route-7: release 1.2, the power tree on the new netlist
=======================================================

route-7 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`` in a clean
clone of commit 582cbe4 (release 1.2's RTL with the tree of run tree-1)
with an empty HOME, build folder outside the clone. It stopped five
times on faults of the project's own scripts or targets, and each time the
clone pulled the fix and ``make signoff`` went on. The stages whose
inputs had not changed were kept by their content stamps, so the build is
the one that a clean clone of the last commit would give at 10 threads,
but it was not made in one piece. route-8 (``runs/route-8.rst``) later
made it in one piece from a clean clone and equals it byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - What happened
   * - 1
     - 582cbe4
     - synthesis to the tree stage. The trunk's buffers, sized down with
       the rest, took the mean insertion at SS to 648 ps, and the rst_n
       path (one period from an input delay of 470 ps after the mean
       arrival) missed by 42.8 ps after repair. Stopped in global route.
   * - 2
     - dd444f8
     - inner sizing only inside the gates' own subtrees. Tree stage to
       GDS passed; ``make cts-check`` then stopped because the scan
       flush's fault copy wrote an escaped net name without its closing
       space.
   * - 3
     - c804885
     - fault copy fixed. Before the checks went on, the routed leaves of
       the root gate's register tree were read at 90 ps of clock-pin slew
       at SS and 67.5 ps at TT, against 60 ps at TT, so the run was
       stopped.
   * - 4
     - 5e48c99
     - the ECO raises the slow leaves (29 of them). The ECO stage and all
       later steps ran again; ``make shares-fault`` then stopped on a
       dont-touch buffer (fixed in 68b8bf9).
   * - 5
     - 097553f
     - the ECO joins the supply pins of the dont-touch SRAM clock
       buffers, which a sign-off run had found on no net (grid, ir). ECO
       to the end: every own check with its failing case, the views and
       their checks, and the sign-off run, **SIGNOFF PASS**, 29 checks,
       exit 0 after 5,367 s. record-7 (``--record``) and release-7
       (``--release``) on the same build: **SIGNOFF PASS**, 28 and 29
       checks.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - synthesis
     -
     -
     - 77,042 cells, 10,808.8 um2 (1.1: 77,310, 10,878.6)
   * - tree (step 2)
     - +18.7
     - +11.0
     - insertion at SS 549.5 ps (515.0 to 592.1), at FF 321.0 ps; port
       registers within 15.6 ps of the mean; 824 delay cells; 418 hold
       buffers added
   * - global route
     - +15.0
     - +14.8
     - overflow 0
   * - detailed route
     - -6.6
     - +2.3
     - two paths into lane 1's operand registers; 0 router markers
   * - ECO (step 2)
     - +9.5
     - +9.7
     - 4 cells resized, 15 hold buffers, every signal net routed again, 0
       router markers; the rst_n path +66.9 ps
   * - ECO (steps 4 and 5)
     - +8.0
     - +8.0
     - 29 clock leaves raised, every signal net routed again, 0 router
       markers; the rst_n path +70.6 ps; worst clock-pin slew at TT 47.9
       ps (root gate's register branch, 67.5 ps before)

Power at the tree stage (``make power`` with placement parasitics,
standard cells at TT): idle 0.525, 68 PRB 2.702, 273 PRB 9.316 mW, ratios
5.6% and 29.0% (1.1's tree stage: 1.211, 3.526, 10.562 mW).

Cells on the final database (``flow/count_cells.tcl``, step 4): 82,642
placed, 12,013 flops, 3,460 hold buffers (1,227 SI, 1,754 D, 284 port,
195 mixed), none fed by an SRAM output (1.1: 82,099 cells, 12,094 flops,
2,832 hold buffers, 1,032 SI, 1,315 D, 366 port, 119 mixed, none fed by
an SRAM output).

Power, 1.1 against 1.2
----------------------

Standard cells at TT on the final databases (``make power`` and ``make
power-breakdown``; route-6 for 1.1 as in run power-1, route-7 step 4 for
1.2), in mW, idle / 273 PRB:

.. list-table::
   :header-rows: 1

   * - Group or branch
     - 1.1
     - 1.2
   * - clock network (tree buffers and gates)
     - 0.937 / 2.845
     - 0.255 / 1.547
   * - registers
     - 0.151 / 2.371
     - 0.152 / 2.369
   * - combinational
     - 0.119 / 5.444
     - 0.112 / 5.497
   * - standard cells
     - 1.208 / 10.660
     - 0.519 / 9.413
   * - always-on branch: leaves, inner, delay
     - 0.116, 0.291, 0.501
     - 0.068, 0.154, 0.006
   * - root gate's register branch: leaves, inner, delay (273 PRB)
     - 0.326, 0.489, 0.088
     - 0.303, 0.315, 0.002
   * - unit gates' subtrees: leaves, inner, delay (273 PRB)
     - 0.690, 0.267, 0.000
     - 0.451, 0.128, 0.039
   * - tree buffers and delay cells (unit table)
     - 0.921 / 2.770
     - 0.233 / 1.469
   * - hold buffers
     - 0.007 / 0.073
     - 0.008 / 0.082
   * - MAC lanes 0, 1, 2 (273 PRB)
     - 1.649, 1.765, 1.838
     - 1.657, 1.768, 1.847

The 68-PRB window takes 2.721 mW (1.1: 3.547), and the ratios to full
load are 5.5% and 28.9% (1.1: 11.3% and 33.3%). The units' own logic and
registers are unchanged within 1%; the whole cut is in the clock tree.
Macro power is 0.776 / 6.922 mW in both releases (estimates).

Layout
------

``runs/route-7.png`` is route-7's final database, standard cells coloured
by unit (``make units-picture``). The root clock gate and its enable
register sit at the centre of the compute region, between the staging
and reorder columns, as in release 1.1. The two SRAM gates (ICGx5) sit
beside their SRAMs' clock pins, the staging gate between the two staging
macros and the kernel gate at the kernel macro. Every leaf buffer lies
within 8 um of the centre of its registers (the tree stage moves those
farther away), and the delay cells behind each gate are placed at the
gate's output, beside the gate.

Worst paths
-----------

The worst setup path at SS in the functional mode (+8.0 ps, ECO report
on the extracted parasitics) runs in the solver from
``u_solver.issue_group[0]_reg`` to ``u_solver.sol_base[59]_reg``. It is
launched at 600.0 ps through gate ``_137814_`` and its delay cells (two
HB4xp67 and a BUFx4, 154.6 ps) and captured at 489.8 ps through the
neighbouring gate ``_137813_`` and its own chain. The two clock paths
part below the root gate's first buffer, the capture side is timed early
and the launch side late with the 5% derates, and the capture side's
branch is shorter, so the capture comes 110.2 ps before the launch. The
data path takes 1,032.7 ps. The first paths of
1.1's kind, into lane 1's operand registers, came out of detailed route
at -6.6 ps and were mended by the ECO's sizing, so the operand read was
not restructured (review finding B3). The worst hold is +8.0 ps at FF,
+16.8 ps at TT and +21.4 ps at SS (record-7); no hold buffer is fed by an
SRAM output. The per-bus SRAM figures of ``make views-risks`` were not
read for this build.
