include = "signoff/taberg_ce.limits.toml"
design = "design.json"
patience = 6

# a candidate's placed database is judged with -D odb=... (signoff run --only rtl)
[vars]
synth = "build/flow/synth.v"
odb = "build/flow/eco.odb"
gds = "build/flow/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the kit's model of the register file has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "rst_n is asynchronous at the port and enters through the two-stage synchronizer of tce_reset_sync"

# full load: the 273-PRB workload over its 40,000-cycle window across a
# busy-to-idle boundary, at the slot's duty
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# release 1.1's outline, fixed at its RTL freeze: 54% starting utilization
# of the new netlist at 1.6:1 gives a core of 207.360 x 129.600 um and,
# with the 2.16 um margin, this die; the locked goal stays beside it
[[goal]]
figure = "die_area_um2"
max = 28349
