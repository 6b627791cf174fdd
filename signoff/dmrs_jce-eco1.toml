# ---------------------------------------------------------------------------
# dmrs_jce-eco1.toml  Sign-off of revision 1.1, the saturation status ECO
# ---------------------------------------------------------------------------

include = "signoff/dmrs_jce.limits.toml"
name    = "dmrs_jce-eco1"
design  = "build/eco1/design.json"

# The patched design: its synthesized netlist, which equivalence proves the
# layout against, and the final layout of the ECO on revision 1.0
[files]
synth = "build/eco1/src/build/synth/dmrs_jce.v"
def   = "build/eco1/flow/8_final.def"
gds   = "build/eco1/flow/8_final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Everything but the change stays as revision 1.0 left it. The gates of the
# old read multiplexer of core_rdata bits 0 to 8 and one buffer of it drive
# nothing once the new cones read the registers, and are removed (eco-1).
# The new flops join existing leaves of the clock tree
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers._1555_", "u_registers._1560_", "u_registers._1598_",
  "u_registers._1600_", "u_registers._1602_", "u_registers._1603_",
  "u_registers._1606_", "u_registers._1607_", "u_registers._1609_",
  "u_registers._1610_", "u_registers._1612_", "u_registers._1613_",
  "u_registers._1615_", "u_registers._1616_", "u_registers._1618_",
  "u_registers._1619_", "u_registers._1621_", "u_registers._1622_",
  "u_registers._1825_", "u_registers._1826_", "u_registers._1828_",
  "u_registers._1830_", "u_registers._1832_", "u_registers._1834_",
  "u_registers._1836_", "u_registers._1839_", "u_registers._1840_",
  "u_registers._1867_", "u_registers._1868_", "u_registers._1869_",
  "u_registers._1870_", "u_registers._1871_", "rebuffer1862",
  "u_*_saturated$*", "u_registers.saturation_*",
]
reason = "the removed gates are the old read multiplexer of core_rdata bits 0 to 8 and a buffer of it, which drive nothing after the change; the flops named *_saturated and saturation_* are the 27 new flops of the change, which join existing leaves of the clock tree"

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
built     = "build/eco1/src/build/views/dmrs_jce.lef"

[[rebuilt]]
committed = "handoff/eco1/dmrs_jce_SS.lib"
built     = "build/eco1/src/build/views/dmrs_jce_SS.lib"

[[rebuilt]]
committed = "handoff/eco1/dmrs_jce_FF.lib"
built     = "build/eco1/src/build/views/dmrs_jce_FF.lib"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# The change brings 27 flops and 167 gates of detectors and read multiplexer
# into the database (eco-1). Cells added may reach one and a half times that
# with the repair of the touched paths, no start cell may move, and each
# added cell may touch three nets on average
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 900
