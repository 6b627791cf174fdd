# -----------------------------------------------------------------------------
# place.tcl  Scan stitching, timing-driven placement and repair
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

load_stage_database

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# First placement and scan chains
# =============================================================================

global_placement -density $placement_density
source [file join $flow_dir scan_stitch.tcl]

# =============================================================================
# Timing-driven placement and repair
# =============================================================================

global_placement -timing_driven -skip_initial_place -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file check_placement.txt]

save_stage_database

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set report [report_file timing.txt]
report_worst_slack -max -digits 1                                 > $report
report_tns -digits 1                                              >> $report
report_checks -path_delay max -corner slow -group_path_count 10 \
  -fields {slew cap fanout} -digits 1                             >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area                                                >> $report

# Shift enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set report [open [report_file scan_enable.txt] w]
puts $report "scan_en port loads: [llength [$enable_net getITerms]]"
close $report

# Congestion from a global route, not kept
global_route -allow_congestion -congestion_report_file [report_file congestion.rpt] -verbose
