# Niteroi-IBC search engine: the hardened partition, eight instances at the top.
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_block_cycles"
max = 2048

# outline at RTL freeze: 220.32 x 110.16 um, 2:1 west to east, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 24271

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
