# -----------------------------------------------------------------------------
# place.tcl  Spare cells, scan stitching, timing-driven placement and repair
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

load_stage_database

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Channel ends and band edges
# =============================================================================

# Partial blockages in each channel between facing macros, at the end beside
# the macros' write and control pins and at the end beside their read pins,
# for global placement only. The write end is at the top of an unmirrored
# macro and at the bottom of a macro mirrored top to bottom
set core_box [$block getCoreArea]
set rows [dict create]
foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
}

lassign $channel_top top_depth top_density
lassign $channel_bottom bottom_depth bottom_density
lassign $band_top_strip strip_depth strip_density
set channel_ends {}
set band_edges {}
dict for {row_y spans} $rows {
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] - - macro_y0 macro_y1
  set north [expr {$macro_y1 >= [$core_box yMax]}]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans [expr {$index - 1}]] - left_x1 - - left_orient
    lassign [lindex $spans $index] right_x0 - - - right_orient
    if {$right_x0 - $left_x1 < 2 * $dbu} {
      continue
    }

    # The corridor between back-to-back macros takes the corridor's own
    # blockage at its write end, where the request bus crosses it, and the
    # channels' one at its mouth into the band
    set flipped [expr {$left_orient in {R180 MX}}]
    if {$left_orient ni {MY R180}} {
      lassign $corridor_end depth density
      if {!$flipped} {
        set ends [list [list [expr {$macro_y1 - round($depth * $dbu)}] $macro_y1 $density]]
      } else {
        set ends [list [list $macro_y0 [expr {$macro_y0 + round($depth * $dbu)}] $density]]
      }
      if {$north} {
        lappend ends [list $macro_y0 [expr {$macro_y0 + round($bottom_depth * $dbu)}] $bottom_density]
      } else {
        lappend ends [list [expr {$macro_y1 - round($bottom_depth * $dbu)}] $macro_y1 $bottom_density]
      }
      foreach end $ends {
        lassign $end y0 y1 density
        set blockage [odb::dbBlockage_create $block $left_x1 $y0 $right_x0 $y1]
        $blockage setMaxDensity $density
        lappend channel_ends $blockage
      }
      continue
    }
    if {!$flipped} {
      set outer [list [expr {$macro_y1 - round($top_depth * $dbu)}] $macro_y1 $top_density]
      set mouth [list $macro_y0 [expr {$macro_y0 + round($bottom_depth * $dbu)}] $bottom_density]
    } else {
      set outer [list $macro_y0 [expr {$macro_y0 + round($top_depth * $dbu)}] $top_density]
      set mouth [list [expr {$macro_y1 - round($bottom_depth * $dbu)}] $macro_y1 $bottom_density]
    }
    foreach end [list $outer $mouth] {
      lassign $end y0 y1 density
      set blockage [odb::dbBlockage_create $block $left_x1 $y0 $right_x0 $y1]
      $blockage setMaxDensity $density
      lappend channel_ends $blockage
    }
  }
  # Strip of the band along the row, where the buses from the macros' pins
  # turn into the band
  if {$north} {
    set strip [list [expr {$macro_y0 - round($strip_depth * $dbu)}] $macro_y0]
  } else {
    set strip [list $macro_y1 [expr {$macro_y1 + round($strip_depth * $dbu)}]]
  }
  set blockage [odb::dbBlockage_create $block [$core_box xMin] [lindex $strip 0] [$core_box xMax] [lindex $strip 1]]
  $blockage setMaxDensity $strip_density
  lappend channel_ends $blockage
}

# The correlator follows the join register at the band's west end, and its
# multipliers drew the layout's worst drop there and in the channel beside
# it, so the west end is held to a lower density over the whole height
lassign $west_end west_depth west_density
if {$west_depth > 0} {
  set blockage [odb::dbBlockage_create $block [$core_box xMin] [$core_box yMin] \
    [expr {[$core_box xMin] + round($west_depth * $dbu)}] [$core_box yMax]]
  $blockage setMaxDensity $west_density
  lappend channel_ends $blockage
}

# =============================================================================
# Spare cells
# =============================================================================

source [file join $flow_dir spares.tcl]

# =============================================================================
# First placement and scan chains
# =============================================================================

global_placement -density $placement_density
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir scan_enable.tcl]

# =============================================================================
# Timing-driven placement and repair
# =============================================================================

# Sign-off wants a buffer between every port that switches and its logic
buffer_ports -inputs -outputs

global_placement -timing_driven -skip_initial_place -density $placement_density

# The legalizer takes a partial blockage as a hard one, with the channels' edge cells under it
foreach blockage $channel_ends {
  odb::dbBlockage_destroy $blockage
}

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
set slvt_sequential 0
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
      if {[$master isSequential]} {
        incr slvt_sequential
      }
    }
  }
}

# Flops behind a clock gate, through any buffers of the clock net
proc behind_gate {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_clock_gate_master [[$inst getMaster] getName]]} {
      return 1
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
set flop_count  0
set gated_count 0
foreach inst [$block getInsts] {
  if {[is_flop_master [[$inst getMaster] getName]]} {
    incr flop_count
    incr gated_count [behind_gate [[$inst findITerm CLK] getNet]]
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
puts $report [format "%-28s %10.2f %%" "SLVT share limit" [expr {100.0 * $slvt_share_limit}]]
puts $report [format "%-28s %10d" "SLVT sequential cells" $slvt_sequential]
puts $report [format "%-28s %10d" "flops" $flop_count]
puts $report [format "%-28s %10.2f %%" "flops behind a clock gate" [expr {100.0 * $gated_count / $flop_count}]]
close $report

# Shift enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set report [open [report_file scan_enable.txt] a]
puts $report [format "%-28s %d" "port loads after repair" [llength [$enable_net getITerms]]]

# Slew of the tree in shift, with the functional constant lifted for the report
unset_case_analysis [get_ports scan_en]
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_nets {scan_en scan_enable_*}]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts $report [format "%-28s %.1f ps at %s" "worst slew" $worst_slew $worst_pin]
close $report

report_ir_drop $block [report_file ir_drop.txt]

# Congestion from a global route, not kept
global_route -allow_congestion -congestion_report_file [report_file congestion.rpt] -verbose
