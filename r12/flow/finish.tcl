# -----------------------------------------------------------------------------
# finish.tcl  Row fill, final database, DEF and merged GDS
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database extract_routed_parasitics

set block [ord::get_db_block]

# =============================================================================
# Row fill
# =============================================================================

filler_placement $fill_cells
global_connect
set placement_legal [expr {![catch {
  check_placement -verbose -report_file_name [report_file finish_check_placement.txt]
}]}]

set wiring_faults [wiring_faults]

# The checker reads the macros and the grid as sign-off does, which the
# router's own count leaves out
drt::check_drc -output_file [report_file finish_drc.rpt]
set drc_file [open [report_file finish_drc.rpt]]
set drc_text [read $drc_file]
close $drc_file
set drc_count [regexp -all {violation type} $drc_text]
set drc_kinds [dict create]
foreach marker [lrange [split [string map {"violation type:" \x01} $drc_text] \x01] 1 end] {
  regexp {^\s*([^\n]*\S)} $marker -> rule
  regexp {on Layer (\S+)} $marker -> layer
  dict incr drc_kinds rules/[string map {" " _} $rule]/$layer
}

# =============================================================================
# Final database, DEF and GDS
# =============================================================================

set out_db [stage_env OUT_DB]
write_db $out_db
write_def [stage_env OUT_DEF]

# The kit has no layout of the macro, so it stays an empty cell that sign-off
# compares at its pins
set gds_dir  [file join $platform_dir gds]
set cell_gds [lmap vt $cell_gds_flavours {file join $gds_dir asap7sc7p5t_28_${vt}_220121a.gds}]
write_merged_gds [file join $platform_dir KLayout asap7.lyt] $cell_gds $macro_master \
  [file rootname $out_db].gds

# =============================================================================
# Reports
# =============================================================================

extract_routed_parasitics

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

report_ir_drop $block [report_file finish_ir_drop.txt]

# =============================================================================
# Misses
# =============================================================================

# Each miss stops the flow here unless the pending list of sign-off names it,
# under the check and item that sign-off gives it
set misses {}
if {!$placement_legal} {
  lappend misses [list placement legal "see finish_check_placement.txt"]
}

# Macros inside the core, on the placement grid and apart
set core [$block getCoreArea]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses [list macros place/$name "outside the core"]
  }
  if {([$box xMin] - [$core xMin]) % $site_step != 0} {
    lappend misses [list macros place/$name "off the site grid"]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses [list macros place/$name "not fixed"]
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses [list macros place/$name "overlaps $other"]
    }
  }
  lappend macro_boxes $name $box
}

# Supply pins on no net, and grids in more than one piece
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
    }
  }
}
if {$loose_supplies > 0} {
  lappend misses [list grid connected "$loose_supplies supply pins on no net"]
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [report_file finish_grid_$net.txt]}]} {
    lappend misses [list grid connected/$net "see finish_grid_$net.txt"]
  }
}

# Signal nets without wires, opens, and the checker's markers by rule and layer
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend misses [list routing opens "$unrouted nets without wires"]
}
if {$wiring_faults > 0} {
  lappend misses [list routing opens "$wiring_faults wiring faults"]
}
dict for {item count} $drc_kinds {
  lappend misses [list routing $item "$count markers"]
}

# Negative slack by mode and corner, as sign-off names them
foreach scene $scene_names {
  set mode func
  set corner $scene
  if {[regexp {^shift_(.*)$} $scene -> corner]} {
    set mode shift
  }
  foreach {kind check} {max setup min hold} {
    set slack [scene_worst_slack $scene $kind]
    if {$slack ne "" && $slack < 0} {
      lappend misses [list slack $check/$mode/$corner_process($corner) [format "%.1f ps" $slack]]
    }
  }
}

gate_misses $misses [report_file finish_misses.txt]
