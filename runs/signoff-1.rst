signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/taberg_ce.toml -j 10 --record`` on the routed,
patched database of run route-2 (``build/flow/eco.odb``, GDS streamed by
KLayout), scripts of commit b792cab, both modes (func, shift) at the slow,
typical and fast corners with parasitics that the command extracts
itself. It took 45 minutes. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, structure, bench, design, placement, grid, crossings,
         coverage, equiv, lvs, parasitics, corners, macros, exceptions,
         constrained, sdc, mutants, routing, gatesim, drc, goals
   ERROR power        power.workload is plusargs, or one of the bench's runs
   ERROR ir           (the same)
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        29 of 36 items passed
   FAIL  clocks       8 of 10 items passed
   FAIL  rtl          5 of 6 items passed
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF FAIL taberg_ce (not signed off): 22 passed

Misses
------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup, func at SS
     - -9.7 ps, 40 of 34,875 endpoints, -126 ps in all
     - the MAC lanes' operand paths (``sol_issue`` to ``a_imag``, 46 to 50
       levels); the ECO repaired setup by sizing and SLVT swaps alone
   * - slack, hold, both modes
     - -25.4 ps at FF (53 endpoints), -20.0 ps at TT (28), -13.5 ps at SS
       (10)
     - QN to SI and short control paths, for example
       ``u_ingress.slot_loaded[0]`` to ``u_covsynth.lags_ready[0]``, on
       leaves whose buffers the ECO moved; its hold repair used the
       parasitics from before the move
   * - clocks, clock-pin slew at TT
     - 107.5 ps at ``u_covsynth.narrow_valid_reg/CLK``, 1 of 17,050 pins
       (limit 60)
     - one leaf that the ECO's rule (over 50 ps at slow, over 8 um off
       centre) did not select; route-1 read 235 ps at slow on many pins
   * - electrical, slew, both modes
     - 52 pins over at SS, worst 377 ps against Liberty's 320, all on
       ``net6491``
     - a BUFx6f repair buffer driving 87 pins over routed wire
   * - rtl, registers
     - 108 of 17,382 registers differ from the RTL
     - synthesis packs the unpacked array ``diff_abs [8]`` of
       tce_ingress into two 64-bit registers named ``diff_abs[0]`` and
       ``diff_abs[1]``, so the netlist's register names no longer match the
       RTL's elements; the other points are proved or undecided, and the
       bench passes on both netlists (gatesim, 24 of 24)
   * - power and ir
     - not measured in this run
     - the configuration named the workload ``test=workload``, which is not
       one of the bench's run names; it now names ``test=workload,seed=1``

The port registers lie within 55.7 ps of the mean clock arrival at SS
(42.0 at TT, 34.9 at FF) against 58.8 ps, so review finding R11 holds
with 3 ps to spare.

The DRC deck ran on 72 of the die's 360 windows, as the command draws
them, and judged no marker; 43,400 markers lie in 14 rules that stock
blocks break too. LVS traced the GDS's metal and vias to the cells' pins
(the kit has no LVS deck), with the SRAMs taken as their LEF pins.

The worst hold path shows the mechanism. Its capture clock passes
``clkbuf_2_1__f_clk_gated_regs``, one of the six buffers that the ECO
moved; that net also feeds the leaf buffer ``clkbuf_leaf_1_clk_gated_regs``
(24 registers), which now takes 69.6 ps at FF, so the capture register is
clocked late against a launch on the always-on branch. The ECO's rule
counted that leaf buffer as one of the registers whose centre it moved
to, and its hold repair still read the parasitics from before the move.

A second ECO round on this run's extraction was tried (upsizing the
drivers of nets over 40 pins, sizing for setup, hold with the new
parasitics). Its setup repair stopped with RSZ-0074, as the first round's
had with rebuffering, so it is not part of the flow.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass: 8 chains of 2,131 or 2,132 flops, all 17,050 flops, 10,924
       shift cycles; the fault run fails as it must
   * - ``make shares``
     - SLVT 0.3% (333 of 115,256 cells) and gated flops 99.2% pass;
       starting utilization fails at 55.05% (see below)
   * - ``make power``
     - pass: idle 11.6% and 68-PRB 33.3% of full load in standard-cell
       power; the fault run fails as it must
   * - ``make views views-check``
     - every view written and read back

.. code-block:: text

   window       start ns      end ns  busy %  slot %  total mW  macros mW  cells mW
   idle         7737.492   54777.492    0.03       -     2.211      0.776     1.435
   68 PRB      21716.604   68756.604   16.50   16.50     6.432      2.312     4.120
   273 PRB     80113.236  127153.236   65.34   65.35    19.306      6.944    12.362

Power is read at typical with the flow's own extraction; the SRAM
figures are estimates. The starting utilization check reads the
hierarchical synthesis report (14,656 um2 of cells, 55.05%), while the
floorplan is sized from the flat netlist that is placed (14,225 um2,
53.8%); the check stays as it is and its miss is listed.

signoff-2: power and drop
-------------------------

``signoff run signoff/taberg_ce.toml --only power,ir`` on the same
database after the workload name was corrected. Both checks pass. The
workload's 40,000-cycle window (80,113 to 127,153 ns, 65.34% busy) gives
27.88 mW at TT with 100% of 406,098 pins annotated: 12.39 mW of cells
(internal 13.45, switching 4.98 and leakage 0.96 mW in all, clock 3.36 mW)
and 15.49 mW of SRAM from the configuration's per-macro figures, so the
total and the drop are estimates. Static drop is 1.24% on VDD and VSS
(8.66 mV at the weight buffer), against 3%, fed over the 11 pin shapes of
each rail on M9.
