# -----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database, extracted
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

set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]

proc report_scene_slack {} {
  global scene_names
  foreach scene $scene_names {
    puts "== $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

extract_parasitics -for_timing
sta::redirect_file_begin [report_file eco_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# =============================================================================
# Late clocks behind input ports
# =============================================================================

# A register that misses setup from an input port, and whose own outputs have
# room, takes its clock one buffer later. The port budget counts from the
# mean clock arrival, and such registers sit on early leaves, where a repair
# of the logic alone has nothing left to give
set late_clock_buffer BUFx4_ASAP7_75t_L
set late_clock_room   60
set late_pins [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  if {[string first / [get_full_name [$path startpoint]]] >= 0} {
    continue
  }
  set register [get_cells -of_objects [$path pin]]
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set room [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
  if {$room < $late_clock_room} {
    continue
  }
  dict lappend late_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}

lassign [split $signal_layers -] bottom_layer top_layer
if {[dict size $late_pins] > 0} {
  global_route -start_incremental
  dict for {net pins} $late_pins {
    insert_buffer -buffer_cell $late_clock_buffer -load_pins $pins \
      -buffer_name late_clock -net_name late_clock
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}

# =============================================================================
# Repair rounds
# =============================================================================

# Each round repairs on extracted wires, reroutes the nets it touched and
# extracts again, and a round that loses is taken back. Rounds go on for any
# gain, and a narrow miss at the end may move the clocks of late registers
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
set hold_margin 3
repair_routed_timing \
  -rounds 3 \
  -all_gains \
  -hold_margin $hold_margin \
  -repair_args {-skip_pin_swap} \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
  -extract_args {-for_timing}

set wiring_faults [check_wiring]

# The checker reads the macros and the grid as sign-off does, which the
# router's own count leaves out
drt::check_drc -output_file [report_file eco_drc.rpt]
set drc_file [open [report_file eco_drc.rpt]]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file

save_stage_database

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -for_timing
sta::redirect_file_begin [report_file eco_timing.txt]
puts "late clock buffers [dict size $late_pins]"
dict for {net pins} $late_pins {
  puts "  $net: [llength $pins] registers"
}
puts "wiring faults $wiring_faults"
puts "router violations $drc_count"
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
