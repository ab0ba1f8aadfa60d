include = ["signoff/ibc_top.limits.toml", "signoff/ibc_top.bumps.toml", "signoff/ibc_top.$power.power.toml", "signoff/ibc_top_eco2.except.toml"]
design = "build/ibc_top_eco2/design.json"
# the port audit of the clocks check takes over half an hour on 1,700 ports
patience = 4

# axi_clk is divided from clk outside the block, with coincident rising edges
related_clocks = [["clk", "axi_clk"]]

# workload of the power and IR checks: func, or mbist for one whole March (-D power=mbist)
[vars]
# build folder of the layout under judgement (-D layout=...)
layout = "build/ibc_top_eco2"
engine_views = "build/ibc_engine/views"
# the patched copy of the checkout
src = "build/ibc_top_eco2/src"
power = "func"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The bench check takes at most twelve runs, so the second workload phase and the count runs at
# phase 0 move here, where coverage and mutants still run them.
[[extra_bench]]
top = "ibc_top_tb"
files = ["$src/tb/ibc_fault_pkg.sv", "$src/tb/ibc_top_tb.sv"]
plusargs = ["+test=workload +axi_phase=1",
            "+test=error_count+error_clear+error_saturate+count_core_reset+count_axi_reset+count_mbist +seed=12"]

[[mode]]
name = "func"
sdc = ["constraints/ibc_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_top_eco2_shift.sdc"]

[[macro]]
name = "ibc_engine"
lef = "$engine_views/ibc_engine.lef"
gds = "$engine_views/ibc_engine.gds"
lib = { slow = "$engine_views/ibc_engine_slow.lib", typical = "$engine_views/ibc_engine_typical.lib", fast = "$engine_views/ibc_engine_fast.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["$src/tb/ibc_fault_pkg.sv", "$src/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["$src/tb/ibc_fault_pkg.sv", "$src/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["$src/tb/ibc_fault_pkg.sv", "$src/models/fakeregfile_64x64.sv"]

# budgets that the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 0.470]

[[timing.port]]
name = "w*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "e*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_eng*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; in the RTL scan_out carries the engines' tied-off outputs, and the stitch feeds each engine scan input from a top segment through a lockup latch instead of its port, so those inputs are held in the functional comparison"

# In shift, scan_en is timed and low in capture cycles, which take the synchronizers' inputs too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "mbist", "shift"]
reason = "asynchronous at the pins; each reset enters a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
modes = ["func", "mbist", "shift"]
reason = "asynchronous at the pin; a rising edge is taken after a two-flop synchronizer on clk"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain enters and leaves an engine"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, and every writable field lies in the low byte of its word"

# ECO 2 starts from the routed top of ECO 1, rebuilt by make signoff from the same commit
[frozen]
start = "build/ibc_top_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO adds cells in free sites and reroutes their nets; every port, pin shape, pin order, the die and the place of every cell of ECO 1 stay as they were"

# the removed start cells that the committed except list names are those of this build
[[rebuilt]]
committed = "signoff/ibc_top_eco2.except.toml"
built = "$layout/frozen_except.toml"

# ECO 2's own targets
# The edits add 17 cells: 14 gates of the new cones and the port buffer and two delay cells of
# scan_en. Repair may buffer each of the 53 nets that the edits route again once, and the timing
# ECO may pad each of the 7 changed register ends once: at most 17 + 53 + 7 cells.
[[goal]]
figure = "cells_added"
max = 77

# no start cell moves: every one is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# planted in the patched copy of the checkout, which make eco-src must have built
[[fault]]
patch = "tests/faults/eco2_error_count_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_error_clear_drops.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_controller_reset_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_status_reset_early.patch"
fails = "bench"
