# Taberg-CE

Taberg-CE is the DMRS channel estimator of an NR high-speed-train handset
modem for multi-TRP single-frequency-network reception. For each PRB and
DMRS symbol it descrambles the pilots of four antennas, builds the pilot
covariance of two transmission points, solves the 6 x 6 Wiener system by
LDL^H on shared complex MAC lanes and filters both CDM groups. It sends
the estimates and each slot's time-interpolation weights to the
equalizer. The block is hardened flat in ASAP7 at 850 MHz (clk_core,
1.176 ns at SS, 0.63 V, 100 C) with six SRAM macros.

![Routed layout, run route-2](runs/route-2.png)

The design is **not signed off**. It has been taken to GDS, and the first
whole sign-off run (run signoff-1) fails on the items listed in
`signoff/pending`: setup by 9.7 ps, hold by 25.4 ps, one clock pin's
slew, one net's slew, and the netlist-to-RTL register match.

## RTL freeze

The RTL is frozen at commit 5c8d1d5. The outline that 54% starting
utilization gives from its netlist (101,388 cells, 14,225 um2 of cells and
3,792 um2 of SRAM) at 1.6:1 is fixed in the flow:

| Outline | Width | Height | Area |
|---|---|---|---|
| core | 231.552 um | 144.720 um | 33,510 um2 |
| die | 235.872 um | 149.040 um | 35,154 um2 |

From here on, an RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| sustained interval per PRB and DMRS symbol | at most 380 cycles | 339 | signoff-1 | b792cab |
| bench runs, RTL and both netlists | all pass | 12 of 12 on RTL, 24 of 24 gate-level | signoff-1 | b792cab |
| RTL lines / branches covered | 90% / 90% | 99.3% / 98.8% | function-2 | 5c8d1d5 |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | function-2 | 5c8d1d5 |
| setup at SS, func, extracted | 0 ps | -9.7 ps (40 endpoints) | signoff-1 | b792cab |
| hold at SS, TT and FF, both modes | 0 ps | -25.4 ps at FF (53 endpoints) | signoff-1 | b792cab |
| port registers from the mean clock arrival | at most 58.8 ps (5%) | 55.7 ps at SS, 42.0 at TT, 34.9 at FF (294 port registers) | signoff-1 | b792cab |
| clock-pin slew at typical | at most 60 ps | 107.5 ps on 1 of 17,050 pins | signoff-1 | b792cab |
| Liberty slew | at most 320 ps | 377 ps on one 87-pin net | signoff-1 | b792cab |
| equivalence, final netlist to synthesized | proved | pass | signoff-1 | b792cab |
| final netlist to RTL | proved | 108 of 17,382 registers unmatched | signoff-1 | b792cab |
| routing, DRC, LVS | clean | pass (DRC on the 72 windows that the command draws) | signoff-1 | b792cab |
| starting utilization (flat synthesized netlist over the floorplanned core) | 54% | 53.8% (`make shares`), 57.5% once the floorplan swaps in the scan flops | route-2, signoff-1 | b792cab |
| synthesized cells (planned about 50,000 placed) | at most 150,000 (sign-off size check) | 101,382 | signoff-1 | b792cab |
| flops behind clock gates | at least 90% | 99.2% (`make shares`) | signoff-1 | b792cab |
| SLVT share of cells | at most 35% | 0.3% (`make shares`) | signoff-1 | b792cab |
| scan shift through every chain | 8 chains pass | 8 of 8 (`make scan-shift`) | signoff-1 | b792cab |
| static IR drop per rail | 3% | 1.24% on VDD and VSS (estimate) | signoff-2 | 2a3f37d |
| sign-off power, 273-PRB window at TT | reported | 27.88 mW, of which 15.49 mW SRAM (estimate) | signoff-2 | 2a3f37d |
| idle / 68-PRB standard-cell power against full load | 15% / 40% | 11.6% / 33.3% (`make power`, estimate) | signoff-1 | b792cab |

Figures that rest on the SRAM views are estimates, because those views
exist only at the typical corner.

## Status

Closed: the specification and interface, the bit-exact reference model,
the full-size RTL with every unit and all six macros (LANES=3), frozen at
5c8d1d5, the testbench with its twelve runs, coverage and mutants, the
constraints for the functional and shift modes, the flow from synthesis
to GDS with scan chains, clock gates, an ECO stage and KLayout streaming,
the power windows and the hand-off views (`make views`).

Open: the timing and slew misses of run signoff-1 and the register match
between the final netlist and the RTL. The count of cells is about twice
the plan's estimate, which `runs/synth-1.rst` explains. Every miss is
listed with its figure in `signoff/pending`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the four-state reset check, every bench run,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint, macro and supply checks,
the floorplan and scan target check, and the early sign-off run on the
placed database. In a clean clone it took 28 minutes at 4 threads, most
of it timing-driven global placement. `make test` runs only the
simulations. `make place` runs the flow through placement, `make gds` to
the GDS, and `make signoff` the whole flow, the own checks (reset, scan
shift, shares and power windows, each with its failing case), the
hand-off views and the sign-off command.

The flow's results repeat at a fixed thread count. Run route-2 used 8
threads through global route and 10 from detailed route on; from a clean
checkout the whole flow to GDS takes about 2.5 hours at those counts,
half of it in detailed routing and the ECO's second routing.

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 with pytest (installed by `.ci/run`), and the ASAP7
platform in `$FLOW_HOME`.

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
