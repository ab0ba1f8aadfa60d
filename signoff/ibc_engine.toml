include = ["signoff/ibc_engine.limits.toml", "signoff/ibc_engine.$power.power.toml"]
design = "designs/ibc_engine.json"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# workload of the power and IR checks: func, or mbist for one whole March (-D power=mbist)
[vars]
# build folder of the layout under judgement (-D layout=...)
layout = "build/ibc_engine"
power = "func"

[[mode]]
name = "func"
sdc = ["constraints/ibc_engine_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_engine_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/ibc_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/ibc_fault_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/ibc_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

# port budgets against the top's channel registers
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "in_ready"
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

[[fault]]
patch = "tests/faults/late_average_write.patch"
fails = "bench"
