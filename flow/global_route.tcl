# -----------------------------------------------------------------------------
# global_route.tcl  Global routes, repair on their wires, antenna check
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

read_libraries
read_db [stage_env IN_DB]
apply_layer_settings

set ::clock_tree_built 1
set shift_sdc [string map {_func.sdc _shift.sdc} [stage_env SDC]]
read_sdc -mode func [stage_env SDC]
read_sdc -mode shift $shift_sdc
foreach corner $corner_names {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set scene_names [concat $corner_names [lmap corner $corner_names {string cat shift_ $corner}]]
apply_timing_settings

proc report_scene_slack {} {
  global scene_names
  foreach scene $scene_names {
    puts "== $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

# =============================================================================
# Global route
# =============================================================================

# Capacity kept back for the detailed router, most on the pin layers. At 0.50
# on M2 the channel tops took 318 tracks over the kept capacity after nine
# rounds, and here about 150 after six, all within the free tracks
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25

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

# Hold is repaired here only where it misses. A margin of 5 ps took 4,009
# buffers to move 112 ends from +0.2 ps, and at 0 the repair still pads ends
# that meet narrowly (3,891 buffers), so the margin stands just under 0; the
# routed ECO keeps a margin of its own
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
set hold_margin -0.1

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file [report_file global_route_congestion_final.rpt]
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
