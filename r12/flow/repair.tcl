# -----------------------------------------------------------------------------
# repair.tcl  Setup and hold repair behind the clock tree
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]

sta::redirect_file_begin [report_file repair_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# =============================================================================
# Repair
# =============================================================================

repair_design

# Logic and pins keep their form, as at placement. Only the cells of failing
# paths may change, since release 1.0 resized 21,287 cells here, most on
# paths that met. In the trials this changed no cell (r12-t2a), and setup
# repair at global route closes the paths
repair_timing -setup -skip_pin_swap -few_cells

with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin(repair) -max_buffer_percent $hold_buffer_percent
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name [report_file repair_check_placement.txt]

save_stage_database

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
sta::redirect_file_begin [report_file repair_timing.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
sta::redirect_file_end

set dbu [$block getDefUnits]
set cell_area 0.0
set cell_count 0
set slvt_count 0
set rvt_count 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match *_R [$master getName]]} {
    incr rvt_count
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
set report [open [report_file repair.txt] w]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10d" "cells" $cell_count]
puts $report [format "%-28s %10d" "hold buffers" $hold_count]
puts $report [format "%-28s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "%-28s %10.2f %%" "RVT share of cells" [expr {100.0 * $rvt_count / $cell_count}]]
puts $report [format "%-28s %10.1f ps" "hold margin" $hold_margin(repair)]
close $report
