# ---------------------------------------------------------------------------
# dmrs_jce-r12.toml  Sign-off of release 1.2, revision 1.1 laid out for power
# ---------------------------------------------------------------------------

include = "signoff/dmrs_jce.limits.toml"
name    = "dmrs_jce-r12"
design  = "build/r12/design.json"

# The patched design of revision 1.1, synthesized again and laid out from
# its floorplan with the settings of release 1.2
[files]
synth = "build/r12/src/build/synth/dmrs_jce.v"
def   = "build/r12/src/build/flow/6_final.def"
gds   = "build/r12/src/build/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen pins
# ---------------------------------------------------------------------------

# The chip changes nothing at the block's edge, so ports, pins and outline
# stay those of release 1.0. Placement, the clock tree and the grid below M8
# are laid out again
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is pin-compatible with releases 1.0 and 1.1, and only its cells, wires and clock tree are new"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmrs_jce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmrs_jce_shift.sdc"]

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
built     = "build/r12/src/build/views/dmrs_jce.lef"

[[rebuilt]]
committed = "handoff/r12/dmrs_jce_SS.lib"
built     = "build/r12/src/build/views/dmrs_jce_SS.lib"

[[rebuilt]]
committed = "handoff/r12/dmrs_jce_FF.lib"
built     = "build/r12/src/build/views/dmrs_jce_FF.lib"

# ---------------------------------------------------------------------------
# Recovery targets
# ---------------------------------------------------------------------------

# The recovery must not spend the block's margin, and routing must end clean.
# The power, leakage, delay cell, drop and overflow targets are measured by
# the project's own recovery check against revision 1.1
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "router_violations"
max    = 0

[[goal]]
figure = "drc_violations"
max    = 0
