# Taberg-CE

Taberg-CE is the DMRS channel estimator of an NR high-speed-train handset
modem for multi-TRP single-frequency-network reception. For each PRB and
DMRS symbol it descrambles the pilots of four antennas, builds the pilot
covariance of two transmission points, solves the 6 x 6 Wiener system by
LDL^H on shared complex MAC lanes and filters both CDM groups. It sends
the estimates and each slot's time-interpolation weights to the
equalizer. The block is hardened flat in ASAP7 at 850 MHz (clk_core,
1.176 ns at SS, 0.63 V, 100 C) with six SRAM macros.

![Final layout of release 1.3 (run route-9), standard cells coloured by unit](runs/route-9.png)

The final layouts of releases 1.2 and 1.1 are `runs/route-7.png` and
`runs/route-5.png`.

Release 1.0 (commit fae4860) is **signed off** (SIGNOFF PASS, runs
route-4 and release-3). Release 1.1 (commit 095442c) is **signed off**:
it recovers area with the function, the interface, the six macros,
LANES=3 and every target of 1.0 kept. Run route-6, `make signoff
FLOW_THREADS=10 SIGNOFF_JOBS=8` from a clean clone of 095442c with an
empty HOME, ran on its own to the end in 2 h 15 min, with every own check
passing and its sign-off run ending **SIGNOFF PASS** (29 checks), and
the release run on the same build (run release-6) ended **SIGNOFF
PASS**. Release 1.1 has 82,099 placed cells in place of 130,114, on a die
of 28,348 um2 in place of 35,154.

Release 1.2 (commit b0f7ea5) is **signed off**: it recovers power with
the function, the interface, the outline, the six macros, LANES=3 and
every target of 1.1 kept. Its clock tree puts no delay in front of a
clock gate and balances each gate's subtree behind the gate, so that the
always-on branch carries almost no delay, and its leaves are sized for
their load. Run route-8, `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`
from a clean clone of b0f7ea5 with an empty HOME, ran on its own to the
end in 2 h 43 min, with every own check passing and its sign-off run
ending **SIGNOFF PASS** (29 checks), and the release run on the same
build (run release-8) ended **SIGNOFF PASS**. On its final database the
standard cells take 0.519 mW in idle and 9.413 mW at full load at TT,
against 1.208 and 10.66 mW in release 1.1.

Release 1.3 (commit d81cc2a) is **signed off**: it mends two faults of
the demapper link in ingress and times scan_en in the shift mode, with
the function otherwise, the outline, the six macros, LANES=3 and every
target of 1.2 kept. Run route-9, `make signoff FLOW_THREADS=10
SIGNOFF_JOBS=8` from a clean clone of d81cc2a with an empty HOME, ran
to the end in one piece in 3 h 55 min, with every own check passing and
its sign-off run ending **SIGNOFF PASS** (29 checks), and the release run on
the same build (run release-9) ended **SIGNOFF PASS**.

## RTL

Release 1.0's RTL was frozen at commit 5c8d1d5 and changed once after
freeze (commit 5b45c7d, review round three). Release 1.1's RTL is frozen
at commit ae767b9. Its only later change (commit 49bd665) rewrites one
loop of the solver's weight drain so that Icarus elaborates it, and
synthesis gives route-5's netlist byte for byte. What changed for 1.1,
candidate by candidate with its placed area, slack and power, is in
`runs/area-1.rst`.

Release 1.2's RTL is frozen at commit 582cbe4. It changes no function:
the registers hold only the bits that the function reads, so that the
register match needs no `[[retimed]]` table, and the multipliers of
ingress, the covariance synthesizer and the reciprocal, with ingress's
lane sums, are written as explicit Booth rows and carry-save trees, as
the MAC lanes already were, so that the register match proves every
point (commits dd73b81 and 582cbe4, review finding B1). Synthesis gives
77,042 cells and 10,809 um2 (1.1: 77,310 and 10,879). The power
recovery itself is in the clock tree (`runs/tree-1.rst`); the clock
gates' enables were left as they are, since only one gate opens in more
cycles than its registers change, worth 0.003 mW at full load (run
power-1, item 8).

Release 1.3's RTL is commit 31634b1. It mends two faults of the demapper
link in tce_ingress (`runs/function-5.rst`). A slot packet is judged by
a count of the slot credits that the demapper holds, no longer by
whether the next bank is free, so a packet begun without a credit is
discarded. `dm_credit_clear` is a register of tce_reset_sync that rises
with the internal reset, and the kernel memory's enables have no reset,
so every beat sent while `dm_credit_clear` is low is taken in full.

| Outline | Release 1.0 | Releases 1.1 to 1.3 |
|---|---|---|
| core | 231.552 x 144.720 um (33,510 um2) | 207.360 x 129.600 um (26,874 um2) |
| die | 235.872 x 149.040 um (35,154 um2) | 211.680 x 133.920 um (28,348 um2, goal at most 28,349) |

## Targets and measured results

Release 1.2's figures come from route-8 (`make signoff` from a clean
clone of b0f7ea5) and release-8 (the release run on its build). Release
1.3's come from route-9 (`make signoff` from a clean clone of d81cc2a,
every step run by make) and release-9 (the release run on its build).
`runs/signoff.csv` is written by the record run record-9 on a build of
the same RTL and flow, and route-9's record check passed against it.
The figures of releases 1.0 and 1.1 stand in this file at their release
commits (fae4860 and 095442c) and in `runs/`.
Figures that rest on the SRAM views are estimates, because those views
exist only at the typical corner. Setup and hold in the shift mode
include every path from scan_en from release 1.3 on; release 1.2's shift
mode held scan_en at 1 and timed neither it nor the registers behind
clock gates.

| Target | Limit | 1.2 (run, commit) | 1.3 (run, commit) |
|---|---|---|---|
| sustained interval per PRB and DMRS symbol | at most 380 cycles | 335 (CI, 04661a3) | 335 (route-9, d81cc2a) |
| wake latency of the first beat after idle | at most 4 cycles | 2 (CI, 04661a3) | 2 (make bench, 4e13e34, the same RTL) |
| bench runs, RTL and both netlists | all pass | 12 of 12, each netlist from four start states (route-8, b0f7ea5) | 12 of 12, each netlist from four start states (route-9, d81cc2a); `make bench` 15 of 15 with slotdrop, slotcredit and clearkernel |
| RTL lines / branches covered | 90% / 90% | 99.2% / 98.6% (CI, 04661a3) | 99.17% / 98.65% (route-9, d81cc2a) |
| mutants caught, all / control | 85% / 70% | 86.7% / 95.0% (CI, 04661a3); five survivors, each caught by `make bench` (the fifth by the probe of commit 3f883e2) | 86.7% / 95.0% (route-9, d81cc2a); the same five survivors, each caught by `make bench` |
| setup at SS, both modes, extracted | 0 ps | +8.0 ps (route-8, b0f7ea5) | +9.3 ps functional, +6,925.4 ps shift, scan_en paths included (route-9, d81cc2a) |
| hold at SS, TT and FF, both modes | 0 ps | +8.0 ps at FF, +16.8 ps at TT, +21.4 ps at SS (route-8, b0f7ea5) | +9.7 ps at FF, +14.4 ps at TT, +16.1 ps at SS in both modes, scan_en paths included (route-9, d81cc2a) |
| port registers from the mean clock arrival | at most 58.8 ps | 34.4 ps at SS (route-8, b0f7ea5) | 21.7 ps at SS, 289 port registers (route-9, d81cc2a) |
| clock-pin slew at typical | at most 60 ps | 47.9 ps (route-8, b0f7ea5) | 47.2 ps (route-9, d81cc2a) |
| Liberty slew, capacitance | Liberty limits | pass (route-8, b0f7ea5) | pass (route-9, d81cc2a) |
| equivalence, final netlist to synthesized | proved | pass (route-8, b0f7ea5) | pass (route-9, d81cc2a) |
| final netlist to RTL, registers | every register matched | pass, every point proved, no `[[retimed]]` table (route-8, b0f7ea5) | pass, every point proved, no `[[retimed]]` table (route-9, d81cc2a) |
| routing, DRC, LVS | clean | pass, 0 router markers (route-8, b0f7ea5) | pass, 0 router markers (route-9, d81cc2a) |
| die area | at most 35,155 um2; 1.1 at most 28,349 um2 | 28,348 um2 (route-8, b0f7ea5) | 28,348 um2 (route-9, d81cc2a) |
| starting utilization of the flat synthesized netlist | 54% within a point | 54.33% (route-8, b0f7ea5, `make shares`) | 54.51% (route-9, d81cc2a, `make shares`) |
| synthesized cells | at most 150,000 (sign-off size check) | 77,042 (route-8, b0f7ea5) | 77,536 (route-9, d81cc2a) |
| synthesized standard-cell area | 1.1: at least 20% below 14,369 um2 | 10,809 um2, 24.8% below (route-7, `flow/synth_area.py`, on the synthesized netlist that route-8 rebuilt byte for byte from b0f7ea5) | 10,856 um2, 24.4% below (route-9, d81cc2a, `flow/synth_area.py`) |
| placed standard cells | 1.1: at most 90,000 | 82,642 (route-7, `flow/count_cells.tcl`; route-8, b0f7ea5, sign-off) | 82,756 (route-9, d81cc2a, `flow/count_cells.tcl`) |
| hold buffers | 1.1: at most 5,000 | 3,460 (route-7, `flow/count_cells.tcl`, on the database that route-8 rebuilt byte for byte from b0f7ea5) | 3,296 (route-9, d81cc2a, `flow/count_cells.tcl`) |
| flops behind clock gates | at least 90% | 99.1% (route-8, b0f7ea5) | 99.1% (route-9, d81cc2a) |
| SLVT share of cells | at most 35% | 0.5% (route-8, b0f7ea5) | 0.3% (route-9, d81cc2a) |
| scan shift through every chain | 8 chains pass | 8 of 8 on the tree-stage and final databases, kernel table kept through the shift, and a second table sent after the scan test's reset (route-8, b0f7ea5) | 8 of 8 on the tree-stage and final databases, kernel table kept through the shift, and a second table sent after the scan test's reset (route-9, d81cc2a) |
| static IR drop per rail | 3% | 1.32% (route-8, b0f7ea5, estimate) | 1.29% (route-9, d81cc2a, estimate) |
| sign-off power, 273-PRB window at TT | reported | 24.90 mW (route-8, b0f7ea5, estimate) | 24.91 mW (route-9, d81cc2a, estimate) |
| window power, standard cells, at TT | reported | idle 0.52, 68 PRB 2.72, 273 PRB 9.41 mW (route-8, b0f7ea5, `make power`) | idle 0.49, 68 PRB 2.70, 273 PRB 9.42 mW (route-9, d81cc2a, `make power`) |
| idle / 68-PRB standard-cell power against full load | 15% / 40% | 5.5% / 28.9% (route-8, b0f7ea5); 5.6% / 29.0% at the tree stage | 5.1% / 28.6% (route-9, d81cc2a) |
| Liberty views against flat timing | within 2 ps | 0 of 430 arcs outside at SS, TT and FF, worst 1.8 ps (route-8, b0f7ea5, `make views-model-check`) | 0 of 430 arcs outside at SS, TT and FF, worst 1.8 ps (route-9, d81cc2a, `make views-model-check`) |
| standard-cell power at full load, final database at TT | 1.2: at most 9.59 mW | 9.41 mW (route-8, b0f7ea5) | 9.42 mW (route-9, d81cc2a) |
| standard-cell power in idle, final database at TT | 1.2: at most 0.846 mW | 0.519 mW (route-8, b0f7ea5) | 0.485 mW (route-9, d81cc2a) |

## Release 1.3

Release 1.3 is commit d81cc2a: the RTL of 31634b1, the shift constraints
of a5c3e0d and the sign-off configuration and `runs/signoff.csv` of
d81cc2a. `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8` from a clean
clone of d81cc2a with an empty HOME (run route-9) ran to the end in one
piece in 14,117 s, beside other runs for part of that time, and
exited 0: the flow to GDS, the target check and scan flush on the tree
stage's database, every own check with its failing case, the hand-off
views with their checks (0 of 430 arcs outside 2 ps at SS, TT and FF),
and its sign-off run, which ended
**SIGNOFF PASS** (29 checks, the record among them). `signoff run
signoff/taberg_ce.toml --release` on the same build (run release-9)
ended **SIGNOFF PASS**, none pending (`cell_count` is the project's own
row). route-9 rebuilt the build of record-9, which wrote
`runs/signoff.csv`, byte for byte (`runs/route-9.rst`).

What changed, by the items of the release:

* A slot packet sent without a slot credit is discarded and counted in
  every cycle, also while a returned credit is queued or on
  `dm_slot_credit` and while a discarded packet's credit is owed. The
  bench case slotcredit reaches both windows and fails on release 1.2's
  RTL (`runs/function-5.rst`).
* Every beat sent while `dm_credit_clear` is low is taken, and a kernel
  packet whose last beat came before it rose is written in full. The
  bench case clearkernel fails on release 1.2's RTL.
* scan_en is timed in the shift mode at the 10 ns shift period with its
  2 ns budget, no longer held at 1 there, and the CI constraint check
  runs check_setup in both modes (commit a5c3e0d). On route-9's database
  the worst shift-mode setup path is scan_en to a clock gate's test
  enable, +6,925.4 ps at SS, and shift-mode hold is met at SS, TT and FF
  (+16.1, +14.4 and +9.7 ps), scan_en paths included. The shift mode now
  also times the registers behind clock gates, which release 1.2's
  shift mode left unconstrained (23,188 endpoints by check_setup on
  release 1.2's shift constraints), and the rst_n crossing is listed in
  both modes.

No ECO script or patch of an earlier layout exists in the tree: the ECO
of `flow/eco.tcl` is a stage of every build.

Open items of release 1.3, with their figures (none of them a failed
check of `make signoff`):

* Five mutants survive the sign-off command's mutant check (86.7% of all
  against 85%), the same five as in release 1.2; each is caught by `make
  bench`.
* slotcredit's first three passes reach their window only at today's
  pipeline timing: if the returned slot credit moved three or more
  cycles later, they would pass without reaching it
  (`doc/verification.rst`).
* The SRAM gates stay beside their SRAMs rather than where their branch
  leaves the trunk (`runs/tree-1.rst`).
* Clock leaves whose routed wires slow their clock pins are raised in
  the ECO (23 in route-9), since the tree stage sizes them on estimated
  wires.
* The listed miss `make scan-kernel-outside-reset` of release 1.1 stays.
* 82,756 placed cells against the plan's corrected estimate of about
  80,000 and the limit of 90,000.
* `make views-check` reads the shift constraints without parasitics, so
  the hold that it prints for that session (-127.6 ps, a staging SRAM
  address against a clock tree without wire delay) is no timing figure;
  read with the extracted parasitics, the same views give +16.1 ps hold
  and +6,925.4 ps setup at SS (`runs/route-9.rst`).
* The SRAM views are typical only, so every figure through a macro is an
  estimate.

To rebuild release 1.3: clone, check out commit d81cc2a, link `build/`
to an empty folder, run `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`,
then `signoff run signoff/taberg_ce.toml --release --out
build/signoff/release`; the flow's results repeat exactly at 10 threads.
Later commits change documents, `runs/` and the text of the `cell_count`
row of `signoff/pending`, and no RTL, flow script, constraint or other
sign-off file.

## Release 1.2

Release 1.2 is commit b0f7ea5: the RTL frozen at 582cbe4, the flow of
097553f and `runs/signoff.csv` written by record-7. `make signoff
FLOW_THREADS=10 SIGNOFF_JOBS=8` from a clean clone of b0f7ea5 with an
empty HOME (run route-8) ran on its own to the end in 9,766 s and exited
0: the flow to GDS in 85 minutes, the target check and scan flush on the
tree stage's database, every own check with its failing case (the
four-state reset, scan shift with the kernel table kept, the shares and
the power windows on the final database), the hand-off views with their
checks (0 of 430 arcs outside 2 ps at SS, TT and FF), and its sign-off
run, which ended **SIGNOFF PASS** (29 checks, the record among them).
`signoff run signoff/taberg_ce.toml --release` on the same build (run
release-8) ended **SIGNOFF PASS**, none pending (`cell_count` is the
project's own row). route-8 rebuilt the database of route-7, which had
reached the same verdict only through five pulled fixes
(`runs/route-7.rst`), byte for byte (`runs/route-8.rst`).

The commits from b0f7ea5 to 1f22c14 change documents, `runs/` and the
report target `make views-sram` (outside `make signoff`), and no flow
script, constraint, RTL or sign-off file; release 1.3 follows them.

Open items of release 1.2, with their figures (none of them a failed
check of `make signoff`):

* Five mutants survive the sign-off command's mutant check (86.7% of all
  against 85%); each is caught by `make bench`, the fifth, in ingress's
  Booth-row squares, by the probe of commit 3f883e2.
* The SRAM gates stay beside their SRAMs rather than where their branch
  leaves the trunk; the always-on side of each carries no delay cell, and
  both cost 0.001 mW in idle (`runs/tree-1.rst`).
* Clock leaves whose routed wires slow their clock pins are raised in
  the ECO (29 in route-7 and route-8), since the tree stage sizes them on
  estimated wires.
* The listed miss `make scan-kernel-outside-reset` of release 1.1 stays.
* 82,642 placed cells against the plan's corrected estimate of about
  80,000 and the limit of 90,000.
* The SRAM views are typical only, so every figure through a macro is an
  estimate: the block's worst hold, +8.0 ps at FF, is the staging SRAM's
  chip enable against the view's 50 ps hold, and the worst SRAM read hold
  at SS is +79.5 ps (`make views-sram`, `runs/route-8.rst`).

The review cases of the release plan, B1 to B3 and C1 to C5, are
answered in `doc/design_review.rst` and the runs power-1, function-4,
tree-1, route-7 and route-8.

To rebuild release 1.2: clone, check out commit b0f7ea5, link `build/`
to an empty folder, run `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`,
then `signoff run signoff/taberg_ce.toml --release --out
build/signoff/release`; the flow's results repeat exactly at 10 threads
(route-8 against route-7).

Open items and weaknesses of release 1.1 (none of them a failed check of
`make signoff`):

* Listed miss `make scan-kernel-outside-reset`: a shift with `rst_n`
  high, followed by one functional edge and then a reset, changes 1 of
  256 kernel words on route-5's tree-stage and final databases (0 on
  1.0's). This was the scan flush's comparison until commit 095442c, and
  it stopped route-5's `make signoff`. The interface runs a scan test
  inside a reset and lets the edges after a shift write the table, which
  is sent again after a scan test, so the flush now follows that rule
  (`runs/route-6.rst`, `doc/verification.rst`); the old sequence stays
  as a target that fails, outside `make signoff`.
* The register match lists 48 register bits that synthesis removes under
  `[[retimed]]` (the lanes' sum rows, bits 36 to 41, ingress's scaled
  noise sum, bits 0 to 8, and bit 15 of the reciprocal's seeds), so what
  they feed rests on the check's random runs: 329 of 37,525 compare
  points on 20,000 random cycles, not on a proof.
* Four mutants survive the sign-off command's mutant check, which does
  not compile the design's probes: two on the root gate's enable, the
  staging gate's test enable and the staging SRAM's access enable. Each
  changes only power, and `make bench` catches each with an assertion
  bound inside the design (commit 542a9e4).
* The sign-off command's bench check measures 15.6 s of RTL simulation
  in route-6 (25.4 and 26.2 s in route-5's runs beside other work on the
  machine; 6.6 s in 1.0), under its 40 s, mostly for the lanes' explicit
  Booth rows.
* The cell count stays above the plan's estimate of about 50,000 placed
  cells (82,099), the project's own row in `signoff/pending`.
* The SRAM views exist only at the typical corner, so every figure
  through a macro is an estimate.
* The own views-timing report puts the reset synchronizer's first stage
  61.7 ps after the mean clock arrival of all registers at SS; the
  sign-off command's port-register measure is 34.5 ps against 58.8
  (`doc/integration.rst`).
* The always-on clock branch still carries BUFx12f delay buffers that
  the tree builder adds to balance it; the idle ratio passes without a
  cut (11.3% against 15%).

## Release 1.1

Release 1.1 is commit 095442c. Its RTL was frozen at ae767b9; the later
commits change one RTL loop, whose synthesis gives the same netlist byte
for byte (49bd665), the `[[retimed]]` list of the sign-off
configuration, the scan flush and documents, and no flow script or
constraint. `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8` from a clean
clone of 095442c with an empty HOME (run route-6) ran on its own to the
end in 8,091 s and exited 0: the flow to GDS in 56 minutes, the target
check and scan flush on the tree stage's database, every own check with
its failing case, the hand-off views with their checks, and its sign-off
run, which ended **SIGNOFF PASS** (29 checks). `signoff run
signoff/taberg_ce.toml --release` on the same build (run release-6)
ended **SIGNOFF PASS**, none pending (`cell_count` is the project's own
row), and `--record` on that build (run record-6) wrote
`runs/signoff.csv`. route-6's synthesized netlist and final database
equal route-5's byte for byte.

Open items with their figures: the listed miss
`make scan-kernel-outside-reset` (1 of 256 words); 48 removed register
bits under `[[retimed]]` (329 of 37,525 compare points on random
cycles); four mutant survivors in the sign-off check, caught by `make
bench`; 82,099 placed cells against the plan's estimate of about
50,000; SRAM figures are estimates (typical views only). Later commits
change documents and `runs/` only.

The review cases of the release plan, A1 to A5, are answered in
`doc/design_review.rst` and the runs hold-1, area-1, route-5 and route-6.

To rebuild release 1.1: clone, check out commit 095442c, link `build/`
to an empty folder, run `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=8`,
then `signoff run signoff/taberg_ce.toml --release --out
build/signoff/release`.

## Release 1.0

Release 1.0 is commit fae4860, built by `make signoff` in a clean clone
(run route-4) and judged by `signoff run signoff/taberg_ce.toml
--release` on the same build (run release-3). Verdict: **SIGNOFF PASS**,
29 checks pass, none pending; `make signoff`'s own sign-off run gives the
same verdict. Known fault, fixed in release 1.1: a slot packet discarded
after one beat and followed at once by a slot packet starts the bank's
Gold sequence on the discarded packet's seed and first PRB, so the first
DMRS symbol of that slot is descrambled wrongly. None of the twelve
locked runs reaches it; the directed case slotdrop does, failing on 1.0's
RTL with 216 wrong beats (`make bench-slotdrop-1.0`, run function-4). Later commits change only documents, `runs/` and the
report target `make views-lanes`. The open items above are weaknesses,
none of them a failed check. To rebuild release 1.0: clone, check out
commit fae4860, link `build/` to an empty folder, run `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10`, then
`signoff run signoff/taberg_ce.toml --release --out
build/signoff/release`; the flow's results repeat exactly at 10 threads
(route-4 against route-3).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the four-state reset check, every bench run
with its internal assertions, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through global placement with its
constraint, macro and supply checks, the floorplan and scan target check,
and the early sign-off run on the placed database, side by side with
`make -j`. In a clean clone with an empty HOME it took 28.2 minutes at
commit d81cc2a (release 1.3) with 3 flow threads and 2 sign-off jobs
beside route-9's flow, 17.7 minutes at
commit 095442c (release 1.1) with 4 flow threads and 3 sign-off jobs
beside a sign-off run, 20.2 minutes at commit 49bd665 beside two
sign-off runs, 20.6
minutes at commit 6b69d1d with the machine to itself and 24.3 minutes at
commit c9f2a54; global placement is the longest part. `.ci/run` installs the Debian packages and pytest that are
missing. `make test` runs only the simulations. `make place` runs the
flow through placement, `make gds` to the GDS, and `make signoff` the
whole flow, the floorplan and scan target check and the scan flush on
the tree stage's database (`make cts-check`, with its failing case), the
own checks (reset, scan shift, shares and power windows, each with its
failing case), the hand-off views with their checks, the timing and
known-risk reports, the unit picture and the sign-off command.
`make views-lanes` reports where the MAC lanes sit against their
neighbours, with the worst setup slack between them, `make views-sram`
each SRAM's read and write setup and hold slack at SS, TT and FF (one
session a corner; estimates, since the SRAM views are typical only), and
`make scan-kernel-outside-reset` runs the listed miss above; none of the
three is part of `make signoff`. `make bench-slotdrop-1.0` runs the
bench's slotdrop case on release 1.0's RTL, where it must fail
(`runs/function-4.rst`), and `make bench-credit-1.2` the cases
slotcredit and clearkernel on release 1.2's RTL, where both must fail
(`runs/function-5.rst`).

The flow's results repeat at a fixed thread count: route-4 rebuilt
route-3's routed database byte for byte at 10 threads, route-6
route-5's, and route-8 route-7's. Release 1.1's `make signoff` took 2 h
15 min from a clean checkout at 10 threads (route-6): 56 minutes for the
flow to GDS (2.8 hours for release 1.0), of which 25 in detailed
routing, and 79 for the own checks, views and the sign-off run. Release
1.2's took 2 h 43 min (route-8): 85 minutes to GDS, of which 23 in
detailed routing and 25 in the ECO, which routes every signal net again
once it raises clock leaves, and 78 for the rest. Release 1.3's took
3 h 55 min (route-9): 124 minutes to GDS, of which 37 in detailed routing and 38 in the ECO, beside other
runs for part of that time, and 111 for the rest.
`flow/count_cells.tcl` counts a database's cells and its hold buffers by
the pins that they serve, and `flow/synth_area.py` the synthesized
standard cells and their area. `make power-breakdown` splits the power
of `make power`'s windows by group, unit and clock-tree branch, with each
clock gate's open share and the tree's arrivals at SS and FF, into
`$(POWER_DIR)/breakdown.txt`. After `make power-vcd` the gates' change
shares in it are exact (`runs/power-1.rst`).

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 with pytest, and the ASAP7 platform in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification |
| model/ | bit-exact Python reference model and its checks |
| rtl/ | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| tb/ | top-level testbench, own checks, simulation models of the macros and the clock-gate cell |
| tests/ | case generator and the generated cases |
| flow/ | constraints and the Yosys and OpenROAD scripts, driven by `flow/flow.mk` |
| signoff/ | sign-off configuration, locked limits and pending items |
| runs/ | table of runs and a record of each run that decided something |
