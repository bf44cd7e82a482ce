recheck-3 and release-2: the directed bench run on the final netlist, and the lanes' placement
=============================================================================================

Both are sign-off runs on route-3's database (``runs/route-3.rst``), in
the clone that built it, after the bench change of commit 7dc1773. No
flow script, RTL file or constraint changed since route-3, so the
database was not rebuilt.

The bench's scan test
---------------------

Cause. route-3's sign-off failed on one item, the bench run ``directed``
on the final netlist (``dm_credit_clear rose without a reset at cycle
5871``). Its scan_en segment held scan_en high for 300 cycles with rst_n
high; on the final netlist the chains shift, so the reset synchronizer
and egress took shifted state.

Fix (commit 7dc1773, bench and cases only). A scan test now runs inside a
reset: the reset command of the case file carries a shift length, and the
bench holds rst_n low from 8 cycles before scan_en rises until 16 cycles
after it falls. From scan_en rising until 12 cycles after it falls the
bench ignores the block's outputs (credits, stream, in-reset checks);
after that every reset check applies again. The case then sends the
whole kernel table again and runs a slot that reads it. The interface
(Reset and credit clear) and the integration notes (Scan) state this
sequence as the rule for a scan test.

Before and after, bench run ``directed``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - route-3's sign-off (bench of 1a347a1)
     - recheck-3 and release-2 (bench of 7dc1773)
   * - RTL (``make bench-directed``)
     - pass
     - pass
   * - synthesized netlist, four start states
     - pass
     - pass
   * - final netlist, four start states
     - fail (cycle 5871)
     - pass

Runs:

- recheck-3: ``signoff run signoff/taberg_ce.toml -j 4 --out
  build/signoff/full4`` at commit 7dc1773. 28 checks pass; gatesim
  passes all 24 runs, the directed one on the final netlist included,
  and fails only because ``signoff/pending`` still held a row for it:

  .. code-block:: text

     FAIL  gatesim      24 of 25 items passed, 3433 s
             fail pending/final/test=directed,seed=11: nothing fails under the pending row
             taberg_ce:gatesim:final/test=directed,seed=11: remove the row

- Commit fae4860 took the row out.
- release-2: ``signoff run signoff/taberg_ce.toml --release -j 4 --out
  build/signoff/release2`` at commit fae4860:

  .. code-block:: text

     PASS  gatesim      24 of 24 items passed, 3484 s
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS taberg_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its figures equal route-3's sign-off (setup +2.8 ps, hold +1.0 ps,
  power 28.36 mW, the 273-PRB window from 80,113 to 127,150 ns).

Where the lanes sit
-------------------

Issue: the picture of route-3 shows lanes 1 and 2 in the north-east and
lane 0 in the south-east, none of them next to the filter's operand
loader in the south-west. ``make views-lanes`` (commit 9881d0a,
``flow/views/lanes.tcl``) was run on route-3's database at SS with the
flow's extraction, to see which of the lanes' neighbours binds:

.. code-block:: text

   register centroids (um)
     lane0            597 registers  x  178.1  y   24.4
     lane1            597 registers  x  181.0  y   89.2
     lane2            597 registers  x  169.9  y  117.1
     loader          1553 registers  x   99.3  y   18.6
     u_filter        2538 registers  x  125.2  y   47.0
     u_solver        4021 registers  x  134.5  y   67.1
   u_sram_weights.u_ram                x  122.6 to  131.0  y  112.3 to  145.9

   worst setup slack between the lanes and their neighbours
     solver to lane 0              20.2 ps  u_solver.n[0]_reg to u_lane_sched.g_lane[0].u_lane.a_imag[12]_reg/D
     lane 0 to solver              10.2 ps  u_lane_sched.g_lane[0].u_lane.res_solver_reg to u_solver.matrix[1352]_reg/D
     loader to lane 0           no functional path
     filter to lane 0             380.8 ps  u_filter.flt_weight[18]_reg to u_lane_sched.g_lane[0].u_lane.b_imag[18]_reg/D
     lane 0 to filter             303.6 ps  u_lane_sched.g_lane[0].u_lane.res_solver_reg to u_filter.estimate[3]_reg/D
     solver to lane 1               8.7 ps  u_solver.n[0]_reg to u_lane_sched.g_lane[1].u_lane.a_real[14]_reg/D
     lane 1 to solver              21.2 ps  u_lane_sched.g_lane[1].u_lane.res_tag[7]_reg to u_solver.vector[1332]_reg/D
     loader to lane 1           no functional path
     filter to lane 1             505.6 ps  u_filter.flt_weight[1]_reg to u_lane_sched.g_lane[1].u_lane.b_real[17]_reg/D
     solver to lane 2              42.8 ps  u_solver.n[0]_reg to u_lane_sched.g_lane[2].u_lane.a_imag[3]_reg/D
     lane 2 to solver              35.3 ps  u_lane_sched.g_lane[2].u_lane.res_tag[7]_reg to u_solver.vector[1332]_reg/D
     loader to lane 2           no functional path
     filter to lane 2             482.5 ps  u_filter.flt_weight[20]_reg to u_lane_sched.g_lane[2].u_lane.b_imag[17]_reg/D
     solver to weight buffer      759.6 ps  u_solver.wgt_wdata[51]_reg to u_sram_weights.u_ram/wdata_in[51]
     weight buffer to filter      746.8 ps  u_sram_weights.u_ram to u_filter.rob_wdata[7]_reg/D

(The full output, with the scheduler's paths and every macro, is
build/views/lanes.txt.) The operand loader has no functional path to any
lane: its only path into a lane is a scan chain (loader to lane 0 ends on
an SI pin, which the report leaves out). The filter's operands reach the
lanes from ``u_filter.flt_weight`` and the scheduler's ``flt_issue``
registers with 160 to 510 ps to spare, and the weight buffer's paths
have 740 ps and more. The paths that bind are those between the solver
and the lanes, 8.7 to 42.8 ps at SS in both directions, and the lanes
sit against the solver's east side, 35 to 50 um from its centroid.

Decision: no placement guidance. Moving the lanes toward the loader or
the weight buffer would lengthen the only lane paths that bind, to gain
on paths that already have hundreds of picoseconds. The placer's timing-
driven placement is kept; this analysis, not a placement change, is
what acts on the finding. No placement run with lane guides was made to
test the reasoning.
