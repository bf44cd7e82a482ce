# Taberg-CE

Taberg-CE is the DMRS channel estimator of an NR high-speed-train handset
modem for multi-TRP single-frequency-network reception. For each PRB and
DMRS symbol it descrambles the pilots of four antennas, builds the pilot
covariance of two transmission points, solves the 6 x 6 Wiener system by
LDL^H on shared complex MAC lanes and filters both CDM groups. It sends
the estimates and each slot's time-interpolation weights to the
equalizer. The block is hardened flat in ASAP7 at 850 MHz (clk_core,
1.176 ns at SS, 0.63 V, 100 C) with six SRAM macros.

![Placed layout, run place-1](runs/place-1.png)

The design is **not signed off**. It has been taken through the clock
tree and global route; detailed routing, GDS and the full sign-off run are
the next work.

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
| sustained interval per PRB and DMRS symbol | at most 380 cycles | 339 | function-2 | 5c8d1d5 |
| bench runs | all pass | 12 of 12 | function-2 | 5c8d1d5 |
| RTL lines / branches covered | 90% / 90% | 99.3% / 98.8% | function-2 | 5c8d1d5 |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | function-2 | 5c8d1d5 |
| placed setup WNS, slow corner, 5% OCV, 35 ps uncertainty | at least -59 ps | -2.3 ps | place-1 | f78696a |
| setup met at SS (after global route, no overflow) | 0 ps | -54.5 ps | route-1 | c592bf1 |
| hold met at SS and FF (after global route) | 0 ps | +4.4 ps at FF | route-1 | c592bf1 |
| port registers from the mean clock arrival | at most 58.8 ps (5%) | 42.4 ps | route-1 | c592bf1 |
| clock-pin slew at typical | at most 60 ps | 235 ps read at the slow corner; typical not measured | route-1 | c592bf1 |
| starting utilization | 54% | 53.7% | place-1 | f78696a |
| synthesized cells (planned about 50,000 placed) | at most 150,000 (sign-off size check) | 109,622 | synth-1 | 3affe0e |
| flops behind clock gates | at least 90% | 99.2% (`make shares`) | place-1 | f78696a |
| SLVT share of cells | at most 35% | 0.0% (`make shares`) | place-1 | f78696a |
| scan shift through every chain | 8 chains pass | 8 of 8 (`make scan-shift`) | place-1 | f78696a |
| static IR drop per rail | 3% | not run | | |
| idle / 68-PRB power against full load | 15% / 40% | not run | | |

Figures that rest on the SRAM views are estimates, because those views
exist only at the typical corner.

## Status

Closed: the specification and interface, the bit-exact reference model,
the full-size RTL with every unit and all six macros (LANES=3), the
testbench with its twelve runs, coverage and mutants, the constraints for
the functional and shift modes, and the flow through placement with scan
chains, clock gates and the power grid.

Open: setup after global route (-54.5 ps), the clock-pin slew, detailed
routing, GDS and the full sign-off run in both modes; the power windows;
RTL freeze. The count of cells is about twice the
plan's estimate, which `runs/synth-1.rst` explains. Items that fail a
check are listed in `signoff/pending`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's checks, the four-state reset check, every bench run,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint, macro and supply checks,
the floorplan and scan target check, and the early sign-off run on the
placed database. In a clean clone it takes about 27 minutes at 6 threads,
most of it timing-driven global placement. `make test` runs only the
simulations. `make place`
runs the flow through placement, and `make signoff` the whole flow and
the sign-off command.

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
