# ---------------------------------------------------------------------------
# dmrs_jce-g15.toml  Sign-off of release 2.0, the 1.5 GHz speed grade
# ---------------------------------------------------------------------------

include = "signoff/dmrs_jce-g15.limits.toml"
name    = "dmrs_jce-g15"
design  = "build/g15/design.json"

# Revision 1.1 unchanged, synthesized at 1.5 GHz and laid out with the
# settings of releases 1.2 and 2.0
[files]
synth = "build/g15/src/build/synth/dmrs_jce.v"
def   = "build/g15/src/build/flow/6_final.def"
gds   = "build/g15/src/build/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen pins
# ---------------------------------------------------------------------------

# The chip changes nothing at the block's edge, so ports, pins and outline
# stay those of release 1.0. Placement, the clock tree and the grid below M8
# are laid out again
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is pin-compatible with releases 1.0, 1.1 and 1.2, and only its cells, wires and clock tree are new"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["g15/constraints/dmrs_jce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["g15/constraints/dmrs_jce_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ---------------------------------------------------------------------------

# In shift the stream and register ports keep their functional budgets
[[timing.port]]
name      = "s_axis_tready"
modes     = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name     = "s_axis_*"
modes    = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name     = "m_axis_tready"
modes    = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In func the scan ports carry no data and take the output stream's budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, each read only by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_cfg_port.core_req", "u_cfg_port.core_we", "u_cfg_port.core_addr", "u_cfg_port.core_wdata"]
reason = "register request level with its write flag, address and data, held stable under the request"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_registers.core_ack", "u_registers.core_rdata"]
reason = "acknowledge level with its read data, held stable while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_reset.reset_notice", "u_cfg_port.blocked"]
reason = "core reset request into cfg_clk and the blocked answer back into clk"

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Full load, from the second tile completion to the last
[power]
workload = "test=workload,seed=1"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# The die area goal of the limits fixes the outline's size but not its
# shape or margin, so the core's width and height are held to it as well
[[goal]]
figure = "core_width_um"
min    = 344.51
max    = 344.53

[[goal]]
figure = "core_height_um"
min    = 171.17
max    = 171.19

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/dmrs_jce.lef"
built     = "build/g15/src/build/views/dmrs_jce.lef"

[[rebuilt]]
committed = "handoff/g15/dmrs_jce_SS.lib"
built     = "build/g15/src/build/views/dmrs_jce_SS.lib"

[[rebuilt]]
committed = "handoff/g15/dmrs_jce_FF.lib"
built     = "build/g15/src/build/views/dmrs_jce_FF.lib"

# ---------------------------------------------------------------------------
# Budgets of the grade
# ---------------------------------------------------------------------------

# Power of the standard cells over the workload's full-load window at TT,
# 39.42 mW of release 1.2 scaled with the clock and 10% for the added
# registers. The delay-cell, drop and route budgets have no figure here and
# are judged by the project's own budget check
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 48.2

[[goal]]
figure = "router_violations"
max    = 0

[[goal]]
figure = "drc_violations"
max    = 0
