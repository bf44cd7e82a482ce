Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 3affe0e
     - synthesis
     -
     -
     -
     -
     -
     - 18,419 (cells and macros)
   * - function-1
     - 49db2dd
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - function-2
     - 5c8d1d5
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - place-1
     - f78696a
     - placement
     - -2.3
     - -3.3
     - -14.1 (unrepaired, ideal clock)
     - not routed
     - not routed
     - 19,298

   * - route-1
     - c592bf1 (RTL of 49db2dd)
     - global route (detailed route unfinished)
     - -54.5
     - -2,675.4
     - +4.4
     - 0
     - not routed
     - 21,102
   * - route-2
     - b792cab (RTL of 5c8d1d5, frozen)
     - GDS after ECO
     - -9.7
     - -126.0
     - -25.4
     - 0
     - 0 router markers
     - 21,001
   * - signoff-1
     - b792cab
     - whole sign-off run on route-2
     - -9.7
     -
     - -25.4
     -
     - no judged DRC marker
     - 17,091 (cells)
   * - signoff-2
     - 2a3f37d
     - power and ir on route-2
     -
     -
     -
     -
     -
     - 27.88 mW, 1.24% drop
   * - function-3
     - 217d866
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - route-3
     - 1a347a1 (flow scripts of 444e716)
     - GDS after ECO, own checks, views
     - +2.8
     - 0.0
     - +6.7
     - 0
     - 0 router markers
     - 22,241
   * - record-3
     - 1a347a1
     - sign-off checks with figures, on route-3, --record
     - +2.8
     - 0.0
     - +1.0
     -
     -
     - 18,332 (cells)
   * - route-3 sign-off
     - 1a347a1
     - whole sign-off run inside make signoff: FAIL on gatesim directed (final netlist) alone, 28 checks pass
     - +2.8
     - 0.0
     - +1.0
     - 0
     - 0
     - 18,332 (cells)
   * - release-1
     - 1a347a1
     - signoff run --release on route-3's build: the same verdict
     - +2.8
     - 0.0
     - +1.0
     - 0
     - 0
     - 18,332 (cells)
   * - recheck-3
     - 7dc1773
     - whole sign-off run on route-3's database with the bench's scan test inside a reset: gatesim passes 24 of 24 runs, FAIL only on the stale pending row
     - +2.8
     - 0.0
     - +1.0
     - 0
     - 0
     - 18,332 (cells)
   * - release-2
     - fae4860
     - signoff run --release on route-3's database: SIGNOFF PASS, 29 checks pass
     - +2.8
     - 0.0
     - +1.0
     - 0
     - 0
     - 18,332 (cells)
   * - route-4
     - 7dc1773, pulled to fae4860 before sign-off (flow scripts of 444e716)
     - make signoff from a clean clone: GDS, own checks, views, sign-off run SIGNOFF PASS; routed database identical to route-3's
     - +2.8
     - 0.0
     - +1.0
     - 0
     - 0
     - 22,241
   * - release-3
     - fae4860
     - signoff run --release on route-4's build: SIGNOFF PASS, 29 checks pass (release 1.0)
     - +2.8
     - 0.0
     - +1.0
     - 0
     - 0
     - 18,332 (cells)
   * - record-4
     - fae4860
     - --record on route-4's build: runs/signoff.csv written again, unchanged
     - +2.8
     - 0.0
     - +1.0
     -
     -
     - 18,332 (cells)
   * - hold-1
     - 1b46966
     - 1.0's netlist from route-4's placement to GDS with chains in leaf order and HB4xp67; sign-off subset: hold met in both modes, DRC and routing pass, setup -3.7 ps on one gate enable (release 1.1, review case A2)
     - -3.7
     - -3.7
     - +9.3
     - 0
     - 0
     - 17,040 (cells)
   * - area-1
     - 813d035 and others
     - every release 1.1 candidate alone, and set B, to placement with the register match and power (review case A4)
     - +21.1 (set B)
     - 0.0
     -
     -
     -
     - 11,937 (cells, set B)
   * - route-5
     - ae767b9
     - release 1.1: make signoff from a clean clone, to GDS in 55 min; stopped at the scan flush's kernel comparison, the rest run by hand; sign-off run route5: 28 checks pass, the register match fails on 48 removed bits
     - +9.2
     - 0.0
     - +8.8
     - 0
     - 0
     - 12,690 (cells)
   * - record-5
     - ae767b9
     - --record on route-5's build: runs/signoff.csv written for release 1.1
     - +9.2
     - 0.0
     - +8.8
     -
     -
     - 12,690 (cells)
   * - release-4
     - e953a7f
     - signoff run --release on route-5's build: the register match stops on a [[retimed]] pattern that names bits, 28 other checks pass
     - +9.2
     - 0.0
     - +8.8
     - 0
     - 0
     - 12,690 (cells)
   * - release-5
     - 3727de6
     - signoff run --release on route-5's build with whole registers under [[retimed]]: SIGNOFF PASS, 29 checks pass (release 1.1)
     - +9.2
     - 0.0
     - +8.8
     - 0
     - 0
     - 12,690 (cells)
   * - route-6
     - 095442c
     - make signoff from a clean clone, ran on its own to the end (2 h 15 min): every own check passes, its sign-off run SIGNOFF PASS, 29 checks; database equal to route-5's (release 1.1)
     - +9.2
     - 0.0
     - +8.8
     - 0
     - 0
     - 12,690 (cells)
   * - release-6
     - 095442c
     - signoff run --release on route-6's build: SIGNOFF PASS, 29 checks pass, none pending (release 1.1)
     - +9.2
     - 0.0
     - +8.8
     - 0
     - 0
     - 12,690 (cells)
   * - record-6
     - 095442c
     - whole sign-off run with --record on route-6's build: SIGNOFF PASS, 28 checks; runs/signoff.csv written with record-5's 18 figures unchanged (release 1.1)
     - +9.2
     - 0.0
     - +8.8
     -
     -
     - 12,690 (cells)
   * - function-4
     - a0f391e, and the RTL of fae4860
     - bench: the slotdrop case passes on release 1.1's RTL and fails on 1.0's (216 mismatched beats)
     -
     -
     -
     -
     -
     -
   * - power-1
     - 095442c (route-6's build)
     - power by group, unit and clock-tree branch, gate open shares and tree arrivals on route-6's tree-stage and final databases; no flow run
     -
     -
     -
     -
     -
     -
   * - tree-1
     - 1.1's placed database, flow of 0994edc to dd444f8
     - tree stages t0 to t12 with make power at placement parasitics (t9: 0.581 / 2.734 / 9.284 mW against 1.211 / 3.526 / 10.562)
     - +19.7 (t9)
     - 0.0
     - +3.8 (t9)
     -
     -
     -
   * - route-7
     - 582cbe4, pulled to dd444f8, c804885 and 5e48c99
     - make signoff in a clean clone, release 1.2, continued after five fixes: every own check and SIGNOFF PASS, 29 checks
     - +8.0
     - 0.0
     - +8.0
     - 0
     - 0
     - 82,642 (cells)
   * - record-7
     - route-7's build (flow 097553f)
     - whole sign-off run with --record: SIGNOFF PASS, 28 checks; runs/signoff.csv written (release 1.2)
     - +8.0
     - 0.0
     - +8.0
     - 0
     - 0
     -
   * - release-7
     - route-7's build (flow 097553f)
     - signoff run --release: SIGNOFF PASS, 29 checks, none pending (release 1.2)
     - +8.0
     - 0.0
     - +8.0
     - 0
     - 0
     -
   * - route-8
     - b0f7ea5
     - make signoff in a clean clone, in one piece, release 1.2: every own check and SIGNOFF PASS, 29 checks, exit 0 after 9,766 s; databases equal route-7's byte for byte
     - +8.0
     - 0.0
     - +8.0
     - 0
     - 0
     - 82,642 (cells)
   * - release-8
     - route-8's build (b0f7ea5)
     - signoff run --release: SIGNOFF PASS, 29 checks, none pending (release 1.2 signed off)
     - +8.0
     - 0.0
     - +8.0
     - 0
     - 0
     -
   * - function-5
     - 31634b1 and 4e13e34, and the RTL of b0f7ea5
     - bench: slotcredit and clearkernel pass on the mended ingress and fail on release 1.2's RTL; make bench 15 of 15; signoff --only lock,design,bench,coverage,mutants passes (99.17% / 98.65%, mutants 86.7% / 95.0%)
     -
     -
     -
     -
     -
     -
   * - record-9
     - the RTL and flow of 9a8cadb (as d81cc2a), built at 10 threads in the working checkout
     - signoff run --record: 27 checks passed, crossings failed (rst_n unlisted in the shift mode, listed in d81cc2a); runs/signoff.csv written
     - +9.3
     - 0.0
     - +9.7
     - 0
     - 0
     - 82,756 (cells)
   * - route-9
     - d81cc2a
     - make signoff in a clean clone, in one piece, release 1.3: every own check and SIGNOFF PASS, 29 checks, exit 0 after 14,117 s; databases equal record-9's build byte for byte
     - +9.3
     - 0.0
     - +9.7
     - 0
     - 0
     - 82,756 (cells)
   * - release-9
     - route-9's build (d81cc2a)
     - signoff run --release, beside route-9's checks (2,541 s): SIGNOFF PASS, 29 checks, none pending, record 20 of 20 (release 1.3 signed off)
     - +9.3
     - 0.0
     - +9.7
     - 0
     - 0
     -

Hold figures are at the fast corner, the others at the slow corner.

``runs/signoff.csv`` is written by ``signoff run signoff/taberg_ce.toml
--record`` and holds the figures that the sign-off command's record check
compares with later runs. It was renewed by run record-3 on route-3's
database, since the RTL changes, the new repair margins and the closed
timing moved the main figures beyond 2%, and written again by run
record-4 on route-4's build, with the same values. Run record-5 wrote it
for release 1.1 from route-5's build, and record-6, a whole sign-off run
with ``--record``, from route-6's build of the release commit. Run
record-9 wrote it for release 1.3 from a build of the same RTL and flow
as d81cc2a, since the shift mode's timed endpoints and exceptions moved
beyond 2%.
