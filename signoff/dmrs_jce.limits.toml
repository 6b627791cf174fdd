# dmrs_jce: limits of the block implementation specification

kind = "block"
kit = "asap7"

# Planned size: 85,000 placed cells, with a ceiling of twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5

[timing]
max_delay_ns = 0.7407

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# Configuration clock, asynchronous to the core clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Ingest stream (the feeding DMA sits close)
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# Output stream
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.300]

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Sustained throughput of full 4-slot tiles at 2 lanes: 6,144 lane cycles
# and at most 128 for the tracker turnaround and the pipeline fill
[[goal]]
figure = "bench_tile_cycles"
max = 6272

# Outline fixed at RTL freeze: die 346.68 x 173.34 um, 2:1 at 62% placed
# utilization
[[goal]]
figure = "die_area_um2"
min = 60090
max = 60097
