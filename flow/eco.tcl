# -----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database, extracted
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database extract_routed_parasitics

sta::redirect_file_begin [report_file eco_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# =============================================================================
# Port hold margin
# =============================================================================

# Each port's hold budget moves by the margin that port paths keep on top of
# the registers', in both modes, on the clock of its interface and scan chain
proc indexed_ports {name first last} {
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports "$name\[$index\]"
  }
  return $ports
}

set last_core_chain [expr {$scan_chain_count - 2}]
set config_chain    [expr {$scan_chain_count - 1}]
set core_inputs    [concat {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready} \
                      [indexed_ports scan_in 0 $last_core_chain]]
set core_outputs   [concat {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast} \
                      [indexed_ports scan_out 0 $last_core_chain]]
set config_inputs  [list cfg_req cfg_we {cfg_addr[*]} {cfg_wdata[*]} "scan_in\[$config_chain\]"]
set config_outputs [list cfg_ack {cfg_rdata[*]} "scan_out\[$config_chain\]"]

foreach mode {func shift} {
  set_mode $mode
  set core_outside   [at_mean_arrival $core_clock_port]
  set config_outside [at_mean_arrival $config_clock_port]
  set_input_delay  {*}$core_outside   -min -$hold_margin(ports) [get_ports $core_inputs]
  set_output_delay {*}$core_outside   -min -$hold_margin(ports) [get_ports $core_outputs]
  set_input_delay  {*}$config_outside -min -$hold_margin(ports) [get_ports $config_inputs]
  set_output_delay {*}$config_outside -min -$hold_margin(ports) [get_ports $config_outputs]
}
set_mode func

# =============================================================================
# Late clocks behind input ports
# =============================================================================

# A register that misses setup from an input port, and whose own outputs have
# room, takes its clock one buffer later. Such registers sit on early leaves,
# where a repair of the logic alone has nothing left to give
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
# gain, and a narrow miss at the end may move the clocks of late registers.
# Setup and hold repair alternate within a round, so the delay cells are let
# in for the rounds as a whole
with_hold_cells {
  repair_on_extracted_wires $eco_rounds $hold_margin(eco) $bottom_layer $top_layer
}

set wiring_faults [wiring_faults]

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

extract_routed_parasitics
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
