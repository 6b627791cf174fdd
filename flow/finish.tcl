# -----------------------------------------------------------------------------
# finish.tcl  Row fill, final database, DEF and merged GDS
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

set block [ord::get_db_block]

# =============================================================================
# Row fill
# =============================================================================

# Each gap takes fill of its neighbours' threshold voltage, decaps first and
# plain fillers for the narrow gaps
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file finish_check_placement.txt]

set wiring_faults [check_wiring]

# The checker reads the macros and the grid as sign-off does, which the
# router's own count leaves out
drt::check_drc -output_file [report_file finish_drc.rpt]
set drc_file [open [report_file finish_drc.rpt]]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file

# =============================================================================
# Final database, DEF and GDS
# =============================================================================

set out_db [stage_env OUT_DB]
write_db $out_db
write_def [stage_env OUT_DEF]

# The kit has no layout of the macro, so it stays an empty cell that sign-off
# compares at its pins
set gds_dir    [file join $platform_dir gds]
set cell_gds   [lmap vt {L SL} {file join $gds_dir asap7sc7p5t_28_${vt}_220121a.gds}]
write_gds -tech [file join $platform_dir KLayout asap7.lyt] \
  -cells $cell_gds \
  -allow_empty $macro_master \
  [file rootname $out_db].gds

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

# Worst slew at the clock pins of registers and macros, both corners
set worst_slew 0.0
set worst_pin ""
foreach clock_pin [all_registers -clock_pins] {
  set slew [get_property $clock_pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $clock_pin]
  }
}

sta::redirect_file_begin [report_file finish_timing.txt]
puts "wiring faults $wiring_faults"
puts "router violations $drc_count"
puts [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
sta::redirect_file_end

# Static IR drop at the slow corner, fed over the M9 pins, default activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner slow
  }
}
sta::redirect_file_begin [report_file finish_ir_drop.txt]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL
}
sta::redirect_file_end
