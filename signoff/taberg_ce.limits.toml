# Taberg-CE channel estimator, one instance, hardened flat
kind = "block"
kit = "asap7"

# planned size, kept at twice the estimate of 50,000 placed cells as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for drop analysis, per active instance
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

# clk_core, 850 MHz in the functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# demapper input and credit return (adjacent block)
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# equalizer output and ready (farther away)
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan and remaining ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift, timed from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained rate, printed by the testbench's workload run
[[goal]]
figure = "bench_cycles_per_prb_symbol"
max = 380

# outline fixed at RTL freeze: 54% starting utilization at 1.6:1 gives a
# core of 231.552 x 144.720 um and, with its 2.16 um margin, this die
[[goal]]
figure = "die_area_um2"
max = 35155
