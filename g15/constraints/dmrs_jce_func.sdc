# ---------------------------------------------------------------------------
# dmrs_jce_func.sdc  Functional mode at 1.5 GHz
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period 666.6 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dmrs_jce_common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The chains carry no data in this mode; their ports take the output
# stream's budget, on the clock of their chain
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside   -max 300 $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0   $core_scan_inputs
set_output_delay {*}$core_outside   -max 300 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0   $core_scan_outputs
set_input_delay  {*}$config_outside -max 300 [get_ports {scan_in[15]}]
set_input_delay  {*}$config_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$config_outside -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$config_outside -min 0   [get_ports {scan_out[15]}]
set_input_delay  {*}$core_outside   -max 300 [get_ports scan_en]
set_input_delay  {*}$core_outside   -min 0   [get_ports scan_en]
