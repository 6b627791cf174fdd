# -----------------------------------------------------------------------------
# macros.tcl  Antenna memories in one row along the north edge
# -----------------------------------------------------------------------------

# Antenna index from the generate index in the instance name
set antenna_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_sram[^0-9]*([0-9]+)} [$inst getName] -> antenna]} {
    error "macro [$inst getName] has no antenna index"
  }
  lappend antenna_macros [list $antenna $inst]
}
set antenna_macros [lsort -integer -index 0 $antenna_macros]
if {[llength $antenna_macros] != $macro_count || $macro_count % 2 != 0} {
  error "expected an even number of antenna macros, found [llength $antenna_macros]"
}

# End macros flush with the west and east core edges, the width left over widens the channels
set pair_offset [snap_up [expr {$macro_w + $channel_width}] $site_width]
while {1} {
  set wider_offset [expr {$pair_offset + $site_width}]
  set wider_pitch  [snap_up [expr {$wider_offset + $macro_w + $macro_row_gap}] $site_width]
  if {($macro_count / 2 - 1) * $wider_pitch + $wider_offset + $macro_w > $core_w + 1e-6} {
    break
  }
  set pair_offset $wider_offset
}
set pair_pitch [snap_up [expr {$pair_offset + $macro_w + $macro_row_gap}] $site_width]
set row_x0     $core_llx
set macro_y    [expr {$core_ury - $macro_h}]

# Even antennas mirrored (pins east), odd ones upright (pins west), facing across the channel
foreach entry $antenna_macros {
  lassign $entry antenna inst
  set pair [expr {$antenna / 2}]
  set x [expr {$row_x0 + $pair * $pair_pitch}]
  if {$antenna % 2 == 0} {
    set orient MY
  } else {
    set orient R0
    set x [expr {$x + $pair_offset}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Channel figures
set report [open [report_file floorplan.txt] a]
puts $report "macro row"
puts $report [format "  %-28s %10.3f um" "channel width" [expr {$pair_offset - $macro_w}]]
puts $report [format "  %-28s %10.3f um" "gap between pairs" [expr {$pair_pitch - $pair_offset - $macro_w}]]
foreach entry $antenna_macros {
  lassign $entry antenna inst
  set box [$inst getBBox]
  puts $report [format "  %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
