# -----------------------------------------------------------------------------
# floorplan.tcl  Square outline, two macro rows, taps, pins and power grid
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

# Each macro row holds half the macros in facing pairs at the least channel
# width, pairs back to back, and the corridor in its middle
set least_offset [snap_up [expr {$macro_w + $channel_width}] $site_width]
set least_pitch  [snap_up [expr {$least_offset + $macro_w + $macro_row_gap}] $site_width]
set half_width   [expr {($macro_count / 8 - 1) * $least_pitch + $least_offset + $macro_w}]
set row_width    [expr {2.0 * $half_width + $corridor_width}]
if {[llength $macro_rows] != 2 || $macro_count % 4 != 0} {
  error "two macro rows of facing pairs need a multiple of four macros, found $macro_count"
}

# Both rows must fit the fixed core, one above the other with the band between
set core_w [expr {$die_width - 2.0 * $core_margin}]
set core_h [expr {$die_height - 2.0 * $core_margin}]
if {$core_w < $row_width + 2.0 * $site_width} {
  error "macro row of [format %.2f $row_width] um does not fit the core width of [format %.2f $core_w] um"
}
if {$core_h < 2.0 * $macro_h + 20.0} {
  error "two macro rows of [format %.2f $macro_h] um leave no band in a core of [format %.2f $core_h] um"
}

set die_w $die_width
set die_h $die_height
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_w}]
set core_ury [expr {$core_margin + $core_h}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]

# The macros' pins lie on M4 tracks, with the top of the north row on the
# core's edge; the south row, mirrored top to bottom against the north row,
# lands on the same tracks (macros.tcl checks it)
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
if {$write_pin_side eq "band"} {
  set north_pin_dbu [expr {round($core_ury * $dbu) - $pin_offset}]
} else {
  set north_pin_dbu [expr {round($core_ury * $dbu) - [$macro getHeight] + $pin_offset}]
}
set track_offset [expr {$north_pin_dbu % $pin_pitch}]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $pin_layer]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 \
  -y_offset [expr {$track_offset / double($dbu)}] -y_pitch [expr {$pin_pitch / double($dbu)}]
apply_layer_settings

# Utilization that the synthesized area foretells at the fixed outline
set core_area [expr {$core_w * $core_h}]
set tap_total [expr {round($core_h / $row_height) * (ceil($core_w / $tap_distance) + 2) * $tap_area}]
set foretold  [expr {($cell_area + $scan_delta + $tap_total + $macro_area) / $core_area}]

set report [open [report_file floorplan.txt] w]
puts $report "outline"
puts $report [format "  %-28s %7.2f x %7.2f um" "die" $die_w $die_h]
puts $report [format "  %-28s %7.2f x %7.2f um" "core" $core_w $core_h]
puts $report [format "  %-28s %10.4f" "core aspect" [expr {$core_w / $core_h}]]
puts $report [format "  %-28s %10.2f um" "least macro row width" $row_width]
puts $report [format "  %-28s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "scan swap growth" $scan_delta]
puts $report [format "  %-28s %10.1f um2" "tap area estimate" $tap_total]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "  %-28s %10.1f %%" "utilization before placement" [expr {100.0 * $foretold}]]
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
