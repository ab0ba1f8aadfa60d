# Niteroi-IBC top: stations, AXI registers, MBIST controller, eight ibc_engine instances.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "w*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "e*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_block_cycles"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
min = 2112
max = 2112

[[goal]]
figure = "bench_mbist_cycles"
max = 3000

# die at RTL freeze: 241.92 x 978.48 um, eight engines in one column with gaps of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 236714
