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

# Weak scan flops driving long nets missed the placed target by up to 8% of the
# period, and only a setup repair sizes them; logic and pins keep their form
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name [report_file check_placement.txt]

save_stage_database

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set report [report_file timing.txt]
report_worst_slack -max -digits 1                                 > $report
report_tns -digits 1                                              >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap fanout} -digits 1                             >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area                                                >> $report

# Area by kind, for the outline's placement growth
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open [report_file utilization.txt] w]
puts $report [format "%-28s %10.1f um2" "placed cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "tap area" $tap_area]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.2f %%" "utilization" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10d" "placed cells" $cell_count]
puts $report [format "%-28s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt_count / $cell_count}]]
close $report

# Shift enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set report [open [report_file scan_enable.txt] w]
puts $report "scan_en port loads: [llength [$enable_net getITerms]]"
close $report

# Static IR drop at the slow corner, fed over the M9 pins, default activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner slow
  }
}
sta::redirect_file_begin [report_file ir_drop.txt]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL
}
sta::redirect_file_end

# Congestion from a global route, not kept
global_route -allow_congestion -congestion_report_file [report_file congestion.rpt] -verbose
