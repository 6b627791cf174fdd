# ---------------------------------------------------------------------------
# dmrs_jce_common.sdc  Drivers, derates, port budgets and crossings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock uncertainty
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty 300 [get_clocks cfg_clk]

# ---------------------------------------------------------------------------
# Clock tree transition
# ---------------------------------------------------------------------------

# A tenth of the core clock period, on the trees of both clocks
set_max_transition -clock_path 66 [all_clocks]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its instances take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Ingest stream, west edge
set ingest_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay  {*}$core_outside -max 330 $ingest_inputs
set_input_delay  {*}$core_outside -min 0   $ingest_inputs
set_output_delay {*}$core_outside -max 330 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# Output stream, east edge
set output_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 300 $output_outputs
set_output_delay {*}$core_outside -min 0   $output_outputs
set_input_delay  {*}$core_outside -max 300 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# Register port, south edge
set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$config_outside -max 5000 $register_inputs
set_input_delay  {*}$config_outside -min 0    $register_inputs
set_output_delay {*}$config_outside -max 5000 $register_outputs
set_output_delay {*}$config_outside -min 0    $register_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay {*}$core_outside   0 [get_ports rst_n]
set_input_delay {*}$config_outside 0 [get_ports cfg_rst_n]

# Both resets are asynchronous inputs that only a two-flop synchronizer
# reads, so their wires to its first stage are bounded to one core period
# and carry no hold check
set_max_delay 666.6 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ---------------------------------------------------------------------------

# The register request, its held data and the blocked reset level cross into
# clk, and the acknowledge, its held read data and the core reset request
# cross back, each through a synchronizer or under a synchronized level; the
# bound keeps the data settled before the qualifying level arrives
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
