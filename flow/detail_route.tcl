# -----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on the global guides
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database {estimate_parasitics -placement}

# =============================================================================
# Detailed route
# =============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc [report_file detail_route_drc.rpt] \
  -verbose 1

set wiring_faults [wiring_faults]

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

extract_routed_parasitics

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
