kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# SAMPLE PORT
[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [0.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "smp_frame"
modes = ["func"]
input_ns = [0.0, 4.0]
both_edges = true
against = "pin"

# DECISION PORT
[[timing.port]]
name = "dec_data*"
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = "dec_valid"
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# JTAG
[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 50.0]
against = "pin"

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# THROUGHPUT AND LATENCY
# Two lanes: 140 MHz x 2 / 64, one symbol per stream every 32 core cycles.
[[goal]]
figure = "bench_symbol_cycles"
max = 32

[[goal]]
figure = "bench_latency_cycles"
max = 26

# DIE
# Square die around a core at 53% starting utilization and the pad ring (370 um a side). With the 32-word
# input FIFO (815,364 um2 of cells after scan) the core side is about 1,690 um and the die about 2,430 um.
[[goal]]
figure = "die_area_um2"
max = 5920000
