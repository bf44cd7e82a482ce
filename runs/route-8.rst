route-8: release 1.2, make signoff in one piece from a clean checkout
=====================================================================

route-8 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`` in a clean
clone of commit b0f7ea5 (release 1.2's RTL of 582cbe4, the flow of
097553f and record-7's ``runs/signoff.csv``) with an empty HOME and
``build/`` linked to an empty folder outside the clone. Nothing was
pulled into the clone while it ran, and no file of it was changed. It
ran on its own to the end and exited 0 after 9,766 s (2 h 43 min).
release-8 is ``signoff run signoff/taberg_ce.toml --release -j 8 --out
build/signoff/release`` on the same build, started after it.

Result
------

* ``make signoff``: every stage, then the floorplan and scan target check
  and the scan flush on the tree stage's database (``make cts-check``,
  8 of 8 chains, kernel table kept, with its failing cases), the
  four-state reset, the scan flush on the final database, the shares
  (SLVT 0.5%, gated flops 99.1%, starting utilization 54.33%) and the
  power windows, each with its failing case, the hand-off views with
  ``views-check``, the Liberty arc check (0 of 430 arcs outside 2 ps at
  SS, TT and FF, worst 1.8 ps) and their failing cases, the timing and
  known-risk reports, the units picture, and the sign-off run
  (``build/signoff/full``): **SIGNOFF PASS**, 29 checks passed, not
  applicable frozen, antenna, rebuilt, levels and faults; the record
  check passed its 20 items against ``runs/signoff.csv``.
* release-8 (``--release`` on the same build, 1,334 s): **SIGNOFF
  PASS**, 29 checks passed, none pending, the same verdict lines as
  release-7 (``runs/release-8.txt``). Release 1.2 is signed off.

Stage times, in s: synthesis 171, floorplan 7, grid 2, global placement
609, placement 97, tree 838, global route 444, detailed route 1,392, ECO
1,521, GDS 17; 85 minutes to GDS, 78 for the checks, views and the
sign-off run.

Same build as route-7
---------------------

route-7 built the same commits through five pulled fixes (``runs/route-7.rst``).
route-8 rebuilt its results exactly: the synthesized netlist, every
stage's database (floorplan to ``6_final.odb``), ``eco.odb``, the final
DEF, the hand-off LEF, netlist and Liberty views are equal byte for byte,
and so is the units picture (``runs/route-7.png``). ``eco.spef`` differs
only in its ``*DATE`` line, and the GDS only in the dates of its
library and structure records (14,567,170 records compared). Every
figure of route-7 and record-7 therefore holds for route-8; those below
were read again from route-8's build.

Figures (route-8, sign-off run ``build/signoff/full``)
------------------------------------------------------

* setup at SS +8.0 ps (functional), +7,334.8 ps (shift); hold +21.4 ps
  at SS, +16.8 ps at TT, +8.0 ps at FF (functional), +9.6 ps at FF
  (shift)
* 77,042 synthesized cells, 82,642 placed, 12,013 registers, utilization
  of the placed core 60.7% (sign-off's figure, cells and macros)
* power 24.90 mW (sign-off's 273-PRB window at TT, estimate), IR drop
  1.32% (estimate), 0 router markers, 0 DRC violations
* mean clock arrival at SS 532.0 ps, at FF 311.8 ps
* bench 335 cycles per PRB and symbol, coverage 99.2% / 98.6%, mutants
  86.7% / 95.0% (five survivors, listed in the README)

Power windows, ``make power`` at TT, standard cells: idle 0.519, 68 PRB
2.721, 273 PRB 9.413 mW (limits 0.846 and 9.59), ratios 5.5% and 28.9%.

Power by unit, 1.1 against 1.2
------------------------------

Standard cells at TT on the final databases, mW, idle / 273 PRB, from
``make power-breakdown`` (route-6 for 1.1, as in ``runs/power-1.rst``
item 9; route-8 for 1.2). Clock gates count with the unit that they
clock, tree and hold buffers stand apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - u_ingress
     - 0.154 / 0.254
     - 0.159 / 0.255
   * - u_covsynth
     - 0.014 / 0.136
     - 0.013 / 0.137
   * - u_solver
     - 0.040 / 1.116
     - 0.038 / 1.127
   * - u_lane_sched, outside the lanes
     - 0.000 / 0.047
     - 0.000 / 0.046
   * - lanes 0, 1, 2
     - 0.044 / 5.252
     - 0.040 / 5.272
   * - u_filter
     - 0.014 / 0.918
     - 0.014 / 0.932
   * - u_egress
     - 0.002 / 0.082
     - 0.003 / 0.082
   * - u_clock_ctrl, u_reset_sync and the SRAM wrappers
     - 0.009 / 0.014
     - 0.011 / 0.014
   * - clock tree buffers
     - 0.921 / 2.770
     - 0.233 / 1.469
   * - hold buffers
     - 0.007 / 0.073
     - 0.008 / 0.082
   * - standard cells
     - 1.208 / 10.660
     - 0.519 / 9.413

The units' own cells change by at most 0.02 mW; the clock tree takes the
whole cut. The groups and the tree's branches are in ``runs/route-7.rst``
(same database).

SRAM slack
----------

``make views-sram`` on route-8's ``eco.odb`` and ``eco.spef``, one session
a corner, functional mode, in ps. All are estimates, since the SRAM
views are typical only.

.. list-table::
   :header-rows: 1

   * - Macro
     - read setup SS
     - read hold SS / TT / FF
     - write setup SS
     - write hold SS / TT / FF
   * - u_sram_kernel.u_ram
     - 808.9
     - 99.2 / 128.0 / 145.1
     - 649.6
     - 82.7 / 40.9 / 15.5
   * - u_sram_reorder.g_bank[0].u_ram
     - 688.3
     - 179.0 / 187.6 / 188.0
     - 699.6
     - 84.7 / 37.3 / 10.5
   * - u_sram_reorder.g_bank[1].u_ram
     - 734.4
     - 144.7 / 159.1 / 164.7
     - 648.5
     - 73.4 / 35.2 / 13.0
   * - u_sram_staging.u_ram_high
     - 718.1
     - 95.7 / 125.9 / 136.8
     - 355.7
     - 58.4 / 32.9 / 16.9
   * - u_sram_staging.u_ram_low
     - 663.9
     - 79.5 / 109.8 / 121.0
     - 279.0
     - 56.0 / 27.1 / 8.0
   * - u_sram_weights.u_ram
     - 744.5
     - 131.4 / 162.5 / 173.8
     - 659.0
     - 103.3 / 54.8 / 25.0

Worst paths
-----------

``runs/route-8-paths.txt`` holds the worst clk_core paths of the
sign-off run's reports and the worst SRAM read hold of ``make
views-sram``:

* Setup at SS, +8.0 ps: ``u_solver.issue_group[0]_reg`` to
  ``u_solver.sol_base[59]_reg``, as in route-7. Launched at 600.0 ps
  through the root gate, gate ``_137814_`` and its two HB4xp67 and one
  BUFx4 delay cells; 1,032.7 ps of data path, 25 stages, the solver's
  operand-group read. What limits it is the data path against a capture
  that the early-derated capture branch brings 110 ps before the launch.
* Hold at SS, +21.4 ps: ``u_filter.bank_free[0]_reg`` to
  ``u_ingress.slot_loaded[0]_reg``, two cells of data path (108.5 ps).
  The launch sits behind the root gate (471.9 ps) and the capture on the
  always-on register branch, whose four HB4xp67 cells bring it to
  551.1 ps; the capture's later clock limits it.
* Hold at FF, +8.0 ps: ``u_covsynth.kernel_rd_req_reg`` to the chip
  enable ``ce_in`` of ``u_sram_staging.u_ram_low``, the worst hold of the
  block. The SRAM's clock runs through its gate and five HB cells to
  321.2 ps, against the launch at 266.1 ps, and the SRAM view asks for
  50.0 ps of hold; the data path (116 ps) covers that with 8.0 ps left.
  The figure rests on the typical SRAM view and is an estimate.
* SRAM read hold at SS, +79.5 ps (estimate): ``u_sram_staging.u_ram_low``
  to ``u_filter.operands[151]_reg``. The SRAM is clocked at 487.1 ps and
  its typical clock-to-output is 196.2 ps; the capture register's clock,
  behind the root gate, a unit gate and three delay cells, arrives at
  606.4 ps.
