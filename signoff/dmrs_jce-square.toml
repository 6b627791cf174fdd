# ---------------------------------------------------------------------------
# dmrs_jce-square.toml  Sign-off of release 3.0, the square derivative
# ---------------------------------------------------------------------------

include = "signoff/dmrs_jce-square.limits.toml"
name    = "dmrs_jce-square"
design  = "build/square/eco/design.json"

# Revision 1.2's synthesized netlist with the logic of revision 1.3's change,
# which the changed layout implements and equivalence proves it against, and
# the layout of revision 1.2 with that change in metal. A fresh synthesis of
# revision 1.3 regroups the multipliers, whose products equivalence then
# cannot decide (sq-signoff-2)
[files]
synth = "build/square/eco/synth/dmrs_jce.v"
def   = "build/square/eco/flow/7_metal.def"
gds   = "build/square/eco/flow/7_metal.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The change of revision 1.3 is made in metal on the final layout of
# revision 1.2, whose ports, pins and outline are those that sign-off held
# to release 1.0's ports before the change
[frozen]
start  = "build/square/src/build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "revision 1.3 mends the core reset sequencing in metal, on spare cells of the final layout of revision 1.2, so every cell, fill cell, pin and clock tree cell stays where it was"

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

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/square/dmrs_jce.lef"
built     = "build/square/eco/src/build/views/dmrs_jce.lef"

[[rebuilt]]
committed = "handoff/square/dmrs_jce_SS.lib"
built     = "build/square/eco/src/build/views/dmrs_jce_SS.lib"

[[rebuilt]]
committed = "handoff/square/dmrs_jce_FF.lib"
built     = "build/square/eco/src/build/views/dmrs_jce_FF.lib"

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
