# -----------------------------------------------------------------------------
# repair.tcl  Setup and hold repair behind the clock tree
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

read_libraries
read_db [stage_env IN_DB]
apply_layer_settings
set_wire_rc -clock -layer M5

# Port budgets follow the tree; the shift mode is loaded beside the
# functional one, so that hold on the chains is repaired too
set ::clock_tree_built 1
set shift_sdc [string map {_func.sdc _shift.sdc} [stage_env SDC]]
read_sdc -mode func [stage_env SDC]
read_sdc -mode shift $shift_sdc
foreach corner $corner_names {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set scene_names [concat $corner_names [lmap corner $corner_names {string cat shift_ $corner}]]
apply_timing_settings

set block [ord::get_db_block]

proc report_scene_slack {} {
  global scene_names
  foreach scene $scene_names {
    puts "== $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

estimate_parasitics -placement
sta::redirect_file_begin [report_file repair_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# =============================================================================
# Repair
# =============================================================================

repair_design

# Logic and pins keep their form, as at placement
repair_timing -setup -skip_pin_swap

# The configuration clock's 300 ps of hold uncertainty takes far more padding
# than buffers give at the fast corner, so the kit's delay cells, which the
# settings bar with the other small cells, are let in for hold alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells

# The margin covers the spread between the flow's estimate and the extracted
# fast corner
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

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
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
set report [open [report_file repair.txt] w]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10d" "cells" $cell_count]
puts $report [format "%-28s %10d" "hold buffers" $hold_count]
puts $report [format "%-28s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "%-28s %10.1f ps" "hold margin" $hold_margin]
close $report
