# -----------------------------------------------------------------------------
# global_route.tcl  Global routes, repair on their wires, antenna check
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database {estimate_parasitics -placement}

# =============================================================================
# Global route
# =============================================================================

apply_routing_adjustments
global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose

# =============================================================================
# Repair on the global routes
# =============================================================================

estimate_parasitics -global_routing
sta::redirect_file_begin [report_file global_route_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin(global_route)
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin(global_route) -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_connect
set congestion_report [report_file global_route_congestion_final.rpt]
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# The router writes the report only when an edge stays over its kept
# capacity, and the budget checks read an empty report as none over
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
check_placement -verbose -report_file_name [report_file global_route_check_placement.txt]

# The kit's technology file has no antenna rules, so the check is expected to
# find nothing; a finding stops the flow rather than pass unrepaired
set antenna_count [check_antennas -report_file [report_file antennas.txt]]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after global routing"
}

save_stage_database

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
sta::redirect_file_begin [report_file global_route_timing.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
sta::redirect_file_end
