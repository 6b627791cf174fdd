# dmrs_jce-square: limits of the square derivative of the 1.5 GHz dmrs_jce block

kind = "block"
kit = "asap7"

# Planned size: about 90,000 placed cells (release 2.0's netlist and its
# spare cells), with a ceiling of twice that
cells = 180000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro is read and written per cycle as at 1.35 GHz, so its power
# scales with the clock: 1.5 mW x 1.5 / 1.35
[power]
macro_mw.fakeram_256x128 = 1.67

[timing]
max_delay_ns = 0.6666

# Core clock of the speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666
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

# Ingest stream (the feeding DMA sits close); the budgets are those of the
# 1.35 GHz block and of the speed grade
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

# Sustained throughput of full 4-slot tiles at 2 lanes, unchanged in cycles:
# 6,144 lane cycles and at most 128 for the tracker turnaround and the
# pipeline fill
[[goal]]
figure = "bench_tile_cycles"
max = 6272

# Square outline of the same area as the 2:1 block (346.68 x 173.34 um),
# about 245.1 um a side, for a square slot on the chip
[[goal]]
figure = "die_area_um2"
min = 60000
max = 60200

[[goal]]
figure = "die_width_less_height_um"
value = "die_width_um - die_height_um"
min = -0.5
max = 0.5

# Setup margin at SS in func, as for the speed grade
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
