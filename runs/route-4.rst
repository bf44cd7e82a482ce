route-4 and release-3: make signoff from a clean checkout, and the release run
=============================================================================

route-4 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10`` in a new
clone of commit 7dc1773 with ``build/`` linked to an empty folder. The
clone was pulled forward to commit fae4860 (``signoff/pending`` without
the directed gate-level row) during global placement, long before the
sign-off step; no flow script, RTL file or constraint differs between the
two commits, nor from route-3's (flow scripts of 444e716, RTL of
5b45c7d). release-3 is ``signoff run signoff/taberg_ce.toml --release -j
4 --out build/signoff/release`` on the same build at fae4860, started
once the GDS was written, beside the rest of ``make signoff``.

The run was made to show that a clean checkout rebuilds the figures of
the README, which route-3 had made at an earlier commit, and to end the
release with the bench of 7dc1773 (``runs/release-2.rst``).

Repeatability
-------------

At 10 threads the flow repeated route-3 exactly:

- ``build/flow/synth.v``: the same file in both builds (md5
  00e916a5d1d84519e4d6e2d00656ee47).
- placement and global-route reports: the same slack, overflow and area
  lines (compared with diff).
- ``build/flow/eco.def``: the same file in both builds
  (md5 b448c25afdfd2c91e5c13638dcb0343e), so the routed database and its
  extraction are route-3's.
- the own checks, the views' checks, the timing and risk excerpts, and
  the picture by unit (``runs/route-3.png``, the same file) give route-3's
  figures.

Stage times, 10 threads, beside one sign-off run of 4 jobs for the first
hour:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-3
     - route-4
   * - synthesis to power grid
     - not recorded
     - 176 s
   * - global placement
     - about 18 min
     - 850 s
   * - placement
     - 158 s
     - 163 s
   * - tree
     - 1,136 s
     - 1,260 s
   * - global route
     - 2,743 s
     - 2,998 s
   * - detailed route
     - 2,282 s
     - 2,119 s
   * - ECO and GDS
     - 2,207 s
     - 2,410 s

The flow to GDS took 2.8 hours.

Own checks, views and reports (inside make signoff)
---------------------------------------------------

.. code-block:: text

   reset_x: 1 passed, 0 failed
   10 passed, 0 failed                          (scan shift, 8 chains, 17229 of 17229 flops)
   kernel table after shift: 0 of 256 words differ
   kernel table after reset: 0 of 256 words differ
   pass  SLVT share 0.5% (668 of 130114 cells), limit at most 35%
   pass  gated flops 99.2% (17093 of 17229 flops), target at least 90%
   pass  starting utilization 54.20% (flat netlist build/flow/synth.v, ...), target 54% within 1 point
   window       start ns      end ns  busy %  slot %  bench  total mW  macros mW  cells mW
   idle         7737.492   54777.492    0.03       -   pass     2.271      0.776     1.495
   68 PRB      21716.604   68756.604   16.50   16.50   pass     6.599      2.312     4.287
   273 PRB     80113.236  127153.236   65.34   65.35   pass    19.790      6.944    12.847
   ratio to full load     cells   total   limit
   idle                   11.6%   11.5%     15%  pass
   68 PRB                 33.4%   33.3%     40%  pass
   views-check: every view reads back
   430 arcs compared at SS, worst difference 1.7 ps, tolerance 2.0 ps, 0 outside
   430 arcs compared at TT, worst difference 1.5 ps, tolerance 2.0 ps, 0 outside
   430 arcs compared at FF, worst difference 1.4 ps, tolerance 2.0 ps, 0 outside

Each failing case failed as it must: the reset check without a reset,
scan shift on a netlist with chain 3 broken, the shares on a netlist
made to break each share, the power windows with the full-load activity
in the idle window, views-check with an unreadable Liberty view, and the
Liberty arc check of the FF view against SS timing (430 of 430 arcs
outside). The macro and total
power figures rest on the SRAMs' typical-only views and are estimates.

Sign-off
--------

The sign-off run inside ``make signoff`` (build/signoff/full, 10 jobs,
at fae4860) and release-3 (build/signoff/release, 4 jobs, --release)
end alike:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS taberg_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3's sign-off
     - release-3
   * - verdict
     - FAIL (gatesim final/test=directed)
     - PASS, 29 checks, none pending
   * - gate-level bench runs
     - 23 of 24
     - 24 of 24
   * - setup, worst of both modes and corners
     - +2.8 ps (SS)
     - +2.8 ps (SS)
   * - hold, worst
     - +1.0 ps (FF, scan_in[6] to an SI pin)
     - +1.0 ps (FF, the same path)
   * - clock-pin slew at typical
     - 44.0 ps
     - 44.0 ps
   * - port registers from the mean, SS
     - 56.6 ps (limit 58.8)
     - 56.6 ps (limit 58.8)
   * - static drop, VSS (estimate)
     - 1.18%
     - 1.18%
   * - power, 273-PRB window at TT (estimate)
     - 28.36 mW
     - 28.36 mW
   * - RTL lines / branches covered
     - 99.3% / 98.8%
     - 99.3% / 98.8%
   * - mutants, all / control
     - 93.3% / 100%
     - 93.3% / 100%, the same two root-gate survivors

The mutant check still lists its two survivors on the root clock gate's
enable (``rst`` inverted in ``rst | in_valid_q``, ``covsynth_busy``
stuck at 1); the check passes at 93.3%, and ``make bench`` kills both
with the root-gate assertion bound inside the design, which the sign-off
bench cannot carry.

record-4 (``signoff run ... --only
bench,size,placement,routing,slack,power,sdc,constrained,exceptions
--record -j 4 --out build/signoff/record-4``, same build) wrote
``runs/signoff.csv`` again from route-4: all 18 figures came out as
recorded by record-3, and the file did not change.

``make views-lanes`` on this build gives the report of
``runs/release-2.rst`` (same database).
