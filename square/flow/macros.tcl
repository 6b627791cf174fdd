# -----------------------------------------------------------------------------
# macros.tcl  Antenna memories in two rows, along the north and south edges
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
if {[llength $antenna_macros] != $macro_count || $macro_count != 16} {
  error "expected sixteen antenna macros, found [llength $antenna_macros]"
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Pairs per row, and the pair positions from the west edge
set row_pairs [expr {$macro_count / 4}]

# The two western pairs of a row count from the west core edge and the two
# eastern ones from the east edge; the channels widen while the corridor
# between the halves keeps its width
set east_x [snap_down [expr {$core_urx - $macro_w - $core_llx}] $site_width]
set east_x [expr {$core_llx + $east_x}]
set pair_offset [snap_up [expr {$macro_w + $channel_width}] $site_width]
proc row_places {pair_offset} {
  global core_llx macro_w macro_row_gap site_width east_x
  set pitch [snap_up [expr {$pair_offset + $macro_w + $macro_row_gap}] $site_width]
  set places {}
  # West half: pairs 0 and 1
  foreach pair {0 1} {
    set x [expr {$core_llx + $pair * $pitch}]
    lappend places [list $x [expr {$x + $pair_offset}]]
  }
  # East half: pairs 2 and 3, the last flush with the east edge
  foreach pair {2 3} {
    set east [expr {$east_x - (3 - $pair) * $pitch}]
    lappend places [list [expr {$east - $pair_offset}] $east]
  }
  set corridor [expr {[lindex $places 2 0] - [lindex $places 1 1] - $macro_w}]
  return [list $places $corridor $pitch]
}
while {1} {
  lassign [row_places [expr {$pair_offset + $site_width}]] places corridor pitch
  if {$corridor < $corridor_width - 1e-6} {
    break
  }
  set pair_offset [expr {$pair_offset + $site_width}]
}
lassign [row_places $pair_offset] pair_places corridor pair_pitch
if {$corridor < $corridor_width - 1e-6} {
  error "corridor of [format %.3f $corridor] um is narrower than $corridor_width um"
}

# North row: channels 0 to 3, the one nearest the chains' middle (3) at the
# west end. South row: channels 4 to 7, channel 4 at the west end. The even
# antenna of each channel stands west with its pins east, the odd one east
# with its pins west; the south row is mirrored top to bottom
set north_y [expr {$core_ury - $macro_h}]
set south_y $core_lly
if {$write_pin_side eq "band"} {
  set row_orients {north {R180 MX} south {MY R0}}
} else {
  set row_orients {north {MY R0} south {R180 MX}}
}
foreach entry $antenna_macros {
  lassign $entry antenna inst
  set channel [expr {$antenna / 2}]
  if {$channel < $row_pairs} {
    set position [expr {$row_pairs - 1 - $channel}]
    set y $north_y
    set orients [dict get $row_orients north]
  } else {
    set position [expr {$channel - $row_pairs}]
    set y $south_y
    set orients [dict get $row_orients south]
  }
  set side [expr {$antenna % 2}]
  set x [lindex $pair_places $position $side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $side] -exact
  $inst setPlacementStatus FIRM
}

# Both rows' signal pins must lie on the M4 tracks set for the north row
if {$write_pin_side eq "band"} {
  set south_pin_dbu [expr {round($south_y * $dbu) + $pin_offset}]
} else {
  set south_pin_dbu [expr {round($south_y * $dbu) + [$macro getHeight] - $pin_offset}]
}
if {$south_pin_dbu % $pin_pitch != $track_offset} {
  error "the south row's macro pins miss the M4 tracks by [expr {$south_pin_dbu % $pin_pitch - $track_offset}] dbu"
}

# Macro boxes of the band's edges, for the pins and placement scripts
set band_low  [expr {$south_y + $macro_h}]
set band_high $north_y
set corridor_x0 [expr {[lindex $pair_places 1 1] + $macro_w}]
set corridor_x1 [lindex $pair_places 2 0]

# Channel figures
set report [open [report_file floorplan.txt] a]
puts $report "macro rows"
puts $report [format "  %-28s %10.3f um" "channel width" [expr {$pair_offset - $macro_w}]]
puts $report [format "  %-28s %10.3f um" "gap between pairs" [expr {$pair_pitch - $pair_offset - $macro_w}]]
puts $report [format "  %-28s %10.3f um, %.3f to %.3f" "corridor" $corridor $corridor_x0 $corridor_x1]
puts $report [format "  %-28s %10.3f um, %.3f to %.3f" "band height" [expr {$band_high - $band_low}] $band_low $band_high]
foreach entry $antenna_macros {
  lassign $entry antenna inst
  set box [$inst getBBox]
  puts $report [format "  %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
