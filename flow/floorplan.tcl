# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro row, taps, pins and power grid
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# =============================================================================
# Design
# =============================================================================

read_physical_libraries
read_libraries
read_verilog [stage_env NETLIST]
link_design $design_name
read_sdc [stage_env SDC]
apply_timing_settings

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Outline
# =============================================================================

# Cell and macro area of the netlist, and the growth of the flops in the swap
set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster [lindex $twin 0]]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    set scan_delta [expr {$scan_delta + $twin_area - $area}]
  }
}

set site "NULL"
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap        [[ord::get_db] findMaster $tap_master]
set tap_area   [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

set macro      [[ord::get_db] findMaster $macro_master]
set macro_w    [expr {[$macro getWidth] / double($dbu)}]
set macro_h    [expr {[$macro getHeight] / double($dbu)}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macro row at the least channel width: facing pairs, pairs back to back
set least_offset [snap_up [expr {$macro_w + $channel_width}] $site_width]
set least_pitch  [snap_up [expr {$least_offset + $macro_w + $macro_row_gap}] $site_width]
set row_width    [expr {($macro_count / 2 - 1) * $least_pitch + $least_offset + $macro_w}]

# Core height from the area at the target utilization, taps included
proc aligned_core_height {height} {
  global row_height
  return [expr {ceil($height / $row_height - 1e-9) * $row_height}]
}

set core_h 0.0
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set placed_area [expr {$cell_area * $placement_growth + $scan_delta + $tap_total}]
  set core_area   [expr {($placed_area + $macro_area) / $target_utilization}]
  set linear      [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
  set core_h      [expr {(-$linear + sqrt($linear * $linear + 4.0 * $die_aspect * $core_area)) \
                         / (2.0 * $die_aspect)}]
  set core_h      [aligned_core_height $core_h]
  set core_w      [expr {$die_aspect * ($core_h + 2.0 * $core_margin) - 2.0 * $core_margin}]
  set rows        [expr {int(round($core_h / $row_height))}]
  set tap_total   [expr {$rows * (ceil($core_w / $tap_distance) + 2) * $tap_area}]
}

# The macro row must fit the core width
set row_limited 0
while {$core_w < $row_width + 2.0 * $site_width} {
  set row_limited 1
  set core_h [aligned_core_height [expr {$core_h + $row_height}]]
  set core_w [expr {$die_aspect * ($core_h + 2.0 * $core_margin) - 2.0 * $core_margin}]
}

set die_w [expr {$core_w + 2.0 * $core_margin}]
set die_h [expr {$core_h + 2.0 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_w}]
set core_ury [expr {$core_margin + $core_h}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]

# The macros' pins lie on M4 tracks, with the top of the macro row on the core's edge
set pin_layer  [[[ord::get_db] getTech] findLayer M4]
set pin_pitch  [$pin_layer getPitch]
set pin_offset 0
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
set macro_y_dbu [expr {round($core_ury * $dbu) - [$macro getHeight]}]
set track_offset [expr {($macro_y_dbu + $pin_offset) % $pin_pitch}]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $pin_layer]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 \
  -y_offset [expr {$track_offset / double($dbu)}] -y_pitch [expr {$pin_pitch / double($dbu)}]
apply_layer_settings

set report [open [report_file floorplan.txt] w]
puts $report "outline derivation"
puts $report [format "  %-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "  %-28s %10.3f" "placement growth" $placement_growth]
puts $report [format "  %-28s %10.1f um2" "scan swap growth" $scan_delta]
puts $report [format "  %-28s %10.1f um2" "tap area estimate" $tap_total]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "  %-28s %10.3f" "target utilization" $target_utilization]
puts $report [format "  %-28s %10.2f um" "macro row width" $row_width]
puts $report [format "  %-28s %10d" "limited by macro row" $row_limited]
puts $report [format "  %-28s %7.2f x %7.2f um" "die" $die_w $die_h]
puts $report [format "  %-28s %7.2f x %7.2f um" "core" $core_w $core_h]
puts $report [format "  %-28s %10.4f" "core aspect" [expr {$core_w / $core_h}]]
close $report

# =============================================================================
# Macros, taps, pins, power
# =============================================================================

source [file join $flow_dir macros.tcl]
source [file join $flow_dir taps.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir pdn.tcl]

# =============================================================================
# Checks and results
# =============================================================================

report_design_area
save_stage_database
