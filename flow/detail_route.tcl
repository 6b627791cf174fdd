# -----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on the global guides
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

# =============================================================================
# Detailed route
# =============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc [report_file detail_route_drc.rpt] \
  -verbose 1

set wiring_faults [check_wiring]

# The checker reads the macros and the grid as sign-off does, which the
# router's own count leaves out
drt::check_drc -output_file [report_file detail_route_check.rpt]
set drc_file [open [report_file detail_route_check.rpt]]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file

save_stage_database

# =============================================================================
# Reports
# =============================================================================

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing

proc report_scene_slack {} {
  global scene_names
  foreach scene $scene_names {
    puts "== $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

sta::redirect_file_begin [report_file detail_route_timing.txt]
puts "wiring faults $wiring_faults"
puts "router violations $drc_count"
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
sta::redirect_file_end
