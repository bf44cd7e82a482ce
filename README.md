# Taberg-CE

Taberg-CE is the DMRS channel estimator of an NR high-speed-train handset
modem for multi-TRP single-frequency-network reception. For each PRB and
DMRS symbol it descrambles the pilots of four antennas, builds the pilot
covariance of two transmission points, solves the 6 x 6 Wiener system by
LDL^H on shared complex MAC lanes and filters both CDM groups. It sends
the estimates and each slot's time-interpolation weights to the
equalizer. The block is hardened flat in ASAP7 at 850 MHz (clk_core,
1.176 ns at SS, 0.63 V, 100 C) with six SRAM macros.

![Final layout of runs route-3 and route-4 (the same database), standard cells coloured by unit](runs/route-3.png)

The design is **signed off**. `make signoff` from a clean checkout (run
route-4, commit fae4860) built every stage, passed every own check and
ended with SIGNOFF PASS, and `signoff run signoff/taberg_ce.toml
--release` on the same build (run release-3) ended with SIGNOFF PASS too:
29 checks pass, none is pending. route-4 rebuilt route-3's routed
database byte for byte at 10 threads. route-3's own sign-off had failed
on one item, the bench run `directed` on the final netlist, whose scan
segment shifted the chains with rst_n high; the bench now runs a scan
test inside a reset, as the interface states (commit 7dc1773,
`runs/release-2.rst`, `runs/route-4.rst`).

## RTL

The RTL was frozen at commit 5c8d1d5, which fixed the outline. After
freeze it changed once, at commit 5b45c7d, for the third review round's
interface cases (T1, T4 and T5 in `doc/design_review.rst`) and for the
register match of the sign-off command (every register array packed);
the outline stayed as frozen.

| Outline | Width | Height | Area |
|---|---|---|---|
| core | 231.552 um | 144.720 um | 33,510 um2 |
| die | 235.872 um | 149.040 um | 35,154 um2 (goal at most 35,155) |

## Targets and measured results

Run route-4 is `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10` in a clean
clone with an empty build folder, made at commit 7dc1773 and pulled
forward to fae4860 during global placement (no flow, RTL or constraint
file differs); release-3 is the release run on its build. Every flow
script is that of commit 444e716, the RTL that of 5b45c7d. Figures that
rest on the SRAM views are estimates, because those views exist only at
the typical corner.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| sustained interval per PRB and DMRS symbol | at most 380 cycles | 339 | release-3 | fae4860 |
| wake latency of the first beat after idle | at most 4 cycles | 2 in every bench run, no beat lost | make bench | 859aa39 |
| bench runs, RTL and both netlists | all pass | 12 of 12 on the RTL, the synthesized and the final netlist, each netlist from four start states | release-3 | fae4860 |
| RTL lines / branches covered | 90% / 90% | 99.3% / 98.8% | release-3 | fae4860 |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% (two root-gate survivors, see below) | release-3 | fae4860 |
| setup at SS, both modes, extracted | 0 ps | +2.8 ps | release-3 | fae4860 |
| hold at SS, TT and FF, both modes | 0 ps | +1.0 ps | release-3 | fae4860 |
| port registers from the mean clock arrival | at most 58.8 ps (5%) | 56.6 ps at SS (291 port registers) | release-3 | fae4860 |
| clock-pin slew at typical | at most 60 ps | 44.0 ps | release-3 | fae4860 |
| Liberty slew, capacitance | Liberty limits | pass | release-3 | fae4860 |
| equivalence, final netlist to synthesized | proved | pass | route-4 | fae4860 |
| final netlist to RTL, registers | every register matched | pass (17,229 registers) | route-4 | fae4860 |
| routing, DRC, LVS | clean | pass, 0 DRC violations (on the windows that the command draws) | route-4 | fae4860 |
| die area | at most 35,155 um2 | 35,154 um2 | release-3 | fae4860 |
| starting utilization (flat synthesized netlist, before the scan swap, over the floorplanned core) | 54% within a point | 54.20% (`make shares`) | route-4 | fae4860 |
| synthesized cells (planned about 50,000 placed) | at most 150,000 (sign-off size check) | 102,701 | release-3 | fae4860 |
| flops behind clock gates | at least 90% | 99.2% (`make shares`) | route-4 | fae4860 |
| SLVT share of cells | at most 35% | 0.5% (`make shares`) | route-4 | fae4860 |
| scan shift through every chain | 8 chains pass | 8 of 8, kernel table kept through the shift (`make scan-shift`) | route-4 | fae4860 |
| static IR drop per rail | 3% | 1.18% (8.2 mV) (estimate) | release-3 | fae4860 |
| sign-off power, 273-PRB window at TT | reported | 28.36 mW (estimate) | release-3 | fae4860 |
| window power, total / SRAM / cells, at TT | reported | idle 2.27 / 0.78 / 1.50 mW, 68 PRB 6.60 / 2.31 / 4.29 mW, 273 PRB 19.79 / 6.94 / 12.85 mW (`make power`, SRAM and totals estimates) | route-4 | fae4860 |
| idle / 68-PRB standard-cell power against full load | 15% / 40% | 11.6% / 33.4% (`make power`) | route-4 | fae4860 |
| Liberty views against flat timing | within 2 ps | 0 of 430 arcs outside at SS, TT and FF (`make views-model-check`) | route-4 | fae4860 |

Closed in route-3, route-4 and the release runs: setup and hold in both
modes at every corner, clock-pin slew, Liberty slew, the register match,
starting utilization, the die-area goal, the power windows, the hand-off
views with their checks, and the bench run `directed` on the final
netlist. Open items and weaknesses:

* Two mutants on the root clock gate's enable survive the sign-off
  command's mutant check, which cannot see a gate enable at the ports;
  `make bench` kills both with an assertion bound inside the design.
* The lanes sit against the solver's east side, not next to the filter's
  operand loader. `make views-lanes` shows why no guide was added: the
  loader has no functional path to a lane, the filter's and the weight
  buffer's paths to the lanes have 160 to 760 ps to spare, and only the
  solver's paths bind (8.7 to 42.8 ps at SS), see `runs/release-2.rst`.
  No placement run with lane guides tested this.
* The count of cells is about twice the plan's estimate (102,701
  synthesized, 130,114 placed), which `runs/synth-1.rst` explains
  (listed in `signoff/pending` as the project's own row).
* Hold passes with +1.0 ps at FF on a scan input path; the margin that
  the flow carries cost 23,484 hold buffers, and no run measured how many
  a smaller tree-stage margin would save.
* The SRAM views exist only at the typical corner, so every figure
  through a macro (timing at SS and FF, power, IR drop) is an estimate.

## Release 1.0

Release 1.0 is commit fae4860, built by `make signoff` in a clean clone
(run route-4) and judged by `signoff run signoff/taberg_ce.toml
--release` on the same build (run release-3). Verdict: **SIGNOFF PASS**,
29 checks pass, none pending; `make signoff`'s own sign-off run gives the
same verdict. Later commits change only documents, `runs/` and the
report target `make views-lanes`. The open items above are weaknesses,
none of them a failed check. To rebuild: clone, link `build/` to an
empty folder, run `make signoff FLOW_THREADS=10 SIGNOFF_JOBS=10`, then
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
`make -j`. In a clean clone with an empty HOME it took 20.6 minutes at
commit 6b69d1d with the machine to itself (27.7 before the parts ran side
by side), and 24.3 minutes at commit c9f2a54 at 4 flow threads beside a
10-thread sign-off run; global placement is the longest part. `.ci/run` installs the Debian packages and pytest that are
missing. `make test` runs only the simulations. `make place` runs the
flow through placement, `make gds` to the GDS, and `make signoff` the
whole flow, the own checks (reset, scan shift, shares and power windows,
each with its failing case), the hand-off views with their checks, the
timing and known-risk reports, the unit picture and the sign-off command.
`make views-lanes` reports where the MAC lanes sit against their
neighbours, with the worst setup slack between them; it is not part of
`make signoff`.

The flow's results repeat at a fixed thread count: route-4 rebuilt
route-3's routed database byte for byte at 10 threads. From a clean
checkout its flow to GDS took 2.8 hours, of which 50 minutes in global
route with its hold repair and 75 minutes in detailed routing and the
ECO's second routing; the own checks, views and sign-off run add about
an hour and a half.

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
