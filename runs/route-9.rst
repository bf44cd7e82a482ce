route-9: release 1.3, make signoff in one piece from a clean checkout
=====================================================================

route-9 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`` in a clean
clone of commit d81cc2a (the RTL of 31634b1, the shift constraints of
a5c3e0d, and the sign-off configuration and record-9's
``runs/signoff.csv`` of d81cc2a) with an empty HOME and ``build/``
linked to an empty folder outside the clone. Nothing was pulled into the
clone while it ran, and no file of it was changed. It ran to the end in
one piece and exited 0 after 14,117 s (3 h 55 min): 124 minutes to GDS,
beside the own checks of record-9's build and a CI run for part of that
time, and 111 for the checks, views and sign-off run, beside release-9.
release-9 is ``signoff run signoff/taberg_ce.toml --release -j 6`` on the
same build, started once its GDS was written.

Before it, the same RTL and flow were built in the working checkout at
10 threads (run record-9's build), and ``signoff run --record`` on that
build wrote ``runs/signoff.csv``. That run passed 27 checks and failed
only the crossing check: with scan_en free in the shift mode, the data
pin of the synchronizer's first stage is timed there too, and the check
found rst_n to ``u_reset_sync.sync_q[0]_reg`` unlisted in that mode.
Commit d81cc2a lists the crossing in both modes with the same reason
(``--only crossings``: 5 of 5).

Result
------

* ``make signoff``: every stage, then the floorplan and scan target check
  and the scan flush on the tree stage's database (``make cts-check``,
  8 of 8 chains, kernel table kept, with its failing cases), the
  four-state reset, the scan flush on the final database, the shares and
  the power windows, each with its failing case, the hand-off views with
  ``views-check``, the Liberty arc check (0 of 430 arcs outside 2 ps at
  SS, TT and FF) and their failing cases, the timing and known-risk
  reports, the units picture, and the sign-off run
  (``build/signoff/full``): **SIGNOFF PASS**, 29 checks passed, not
  applicable frozen, antenna, rebuilt, levels and faults; the record
  check passed its 20 items against ``runs/signoff.csv``.
* release-9 (``--release`` on the same build, 2,541 s, started once the
  GDS was written, beside route-9's checks): **SIGNOFF PASS**, 29 checks
  passed, none pending (``runs/release-9.txt``). Release 1.3 is signed
  off.

route-9 rebuilt record-9's build exactly: the synthesized netlist, every
stage's database (floorplan to ``6_final.odb``), ``eco.odb`` and the
final DEF are equal byte for byte, ``eco.spef`` differs only in its
``*DATE`` line, and the GDS only in the dates of its library and
structure records (14,634,786 records compared). The figures below were
read on record-9's build and, where route-9's reports give them, again
on route-9's.

Stage times, in s: synthesis 299, floorplan 11, grid 2, global placement
1,025, placement 149, tree 931, global route 535, detailed route 2,214,
ECO 2,252, GDS 20.

scan_en in the shift mode
-------------------------

Release 1.2's shift constraints held scan_en at 1, so no arc from it was
timed, and OpenSTA passed no clock edge through a clock gate whose test
enable was held at 1: check_setup on them finds 23,188 unconstrained
endpoints on the placed database of this RTL. The shift constraints now
leave scan_en free, with the 2 ns budget of every port at the 10 ns
shift period, and the CI check runs check_setup in both modes. It passes
on the placed database and fails, as it must, on a copy of the shift
constraints without scan_en's input delay (``There is 1 input port
missing set_input_delay``).

The flow's repairs already freed scan_en and took out its setup, since
the functional period would judge it, so its hold was repaired with
every other path. On the final database:

.. list-table::
   :header-rows: 1

   * - Shift mode
     - SS
     - TT
     - FF
   * - setup, worst path scan_en to a clock gate's test enable
     - +6,925.4 ps
     - +7,214.9 ps
     - +7,374.3 ps
   * - hold, every path
     - +16.1 ps
     - +14.4 ps
     - +9.7 ps

scan_en reaches the last clock gate test enable 703 ps after the port at
SS, through 14 buffers of the fan-out tree. The views' timing report
(``make views-timing``) gives the scan inputs, scan_en and scan_in
together, +6,925.4 ps of setup at SS and +50.9, +39.7 and +23.5 ps of
hold at SS, TT and FF. An OpenSTA session outside the flow, on the same
database and SPEF with the shift constraints, put scan_en's own worst
hold at +31.8 ps at FF, to a scan flop's SE pin, and its paths to the
SRAM chip and write enables that it gates at +144.4 ps or more at FF
(estimates, typical SRAM views).

The views check reads the shift constraints without parasitics and
prints -127.6 ps of hold for that session, from covsynth's kernel read
request to the staging SRAM's address against a clock tree without wire
delay. It is no timing figure: the same views read with the SPEF give
+16.1 ps hold and +6,925.4 ps setup at SS. The check only asks that the
views read, so it passes; the printed figure is listed as a weakness.

Figures
-------

* setup at SS +9.3 ps (functional), +6,925.4 ps (shift, scan_en to a
  clock gate's test enable); hold +16.1 ps at SS, +14.4 ps at TT, +9.7 ps
  at FF in both modes
* port registers 21.7 ps from their mean at SS (289 registers), clock
  slew 47.2 ps at TT
* 77,536 synthesized cells (10,856 um2 of standard cells), 82,756
  placed, 3,296 hold buffers (``flow/count_cells.tcl``), 12,016 flops on
  8 chains of 1,502, 23 clock leaves raised in the ECO
* power 24.91 mW (sign-off's 273-PRB window at TT, estimate), IR drop
  1.29% (estimate), 0 router markers, 0 DRC violations in the windows
  that the command draws
* shares: SLVT 0.3%, gated flops 99.1%, starting utilization 54.51%
* power windows, ``make power`` at TT, standard cells: idle 0.485, 68 PRB
  2.697, 273 PRB 9.421 mW (limits 0.846 and 9.59), ratios 5.1% and
  28.6%
* bench 335 cycles per PRB and symbol, coverage 99.17% / 98.65%,
  mutants 86.7% / 95.0% (the five survivors of release 1.2)
* views: 0 of 430 arcs outside 2 ps at SS, TT and FF (worst 1.8 ps)

The timing report's excerpt is ``runs/route-9-timing.txt`` and the
layout picture ``runs/route-9.png``.
