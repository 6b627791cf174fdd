# -----------------------------------------------------------------------------
# route.tcl  Detailed routing and repair of the functional change
# -----------------------------------------------------------------------------

source flow/settings.tcl

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database {estimate_parasitics -placement}

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Cells of the start database, from its DEF
set start_cells [dict create]
set def_file [open [stage_env START_DEF]]
set in_components 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set start_cells [string map {\\ ""} $name] $master
  }
}
close $def_file
if {[dict size $start_cells] == 0} {
  error "no cells read from [stage_env START_DEF]"
}

# Nets of new cells and nets that lost their wires in the change
set touched_nets [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    dict set touched_nets [$net getName] 1
    incr unwired
  }
}

# =============================================================================
# Detailed route
# =============================================================================

# Nets that kept their wires are left as they are, so the router takes only
# the touched nets
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc [report_file eco_route_drc.rpt] \
  -verbose 1

extract_routed_parasitics
sta::redirect_file_begin [report_file eco_route_before_repair.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# =============================================================================
# Repair on extracted wires
# =============================================================================

# As at global route, repair reaches only the touched nets and new cells
set_dont_touch [get_cells -filter "ref_name !~ FILLER* && ref_name !~ DECAP*" *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched_nets] {
  unset_dont_touch [get_nets $name]
}
with_hold_cells {
  repair_on_extracted_wires $eco_rounds 0 $bottom_layer $top_layer
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set wiring_faults [wiring_faults]
drt::check_drc -output_file [report_file eco_route_check.rpt]
set drc_file [open [report_file eco_route_check.rpt]]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file

save_stage_database

# =============================================================================
# Reports
# =============================================================================

extract_routed_parasitics
sta::redirect_file_begin [report_file eco_route_timing.txt]
puts "new cells [llength $new_cells]"
puts "touched nets [dict size $touched_nets], $unwired of them without wires before routing"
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
