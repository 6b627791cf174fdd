# -----------------------------------------------------------------------------
# taps.tcl  Row cutting and well taps, channel rows included
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Tap positions by row
set tap_sites [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend tap_sites [$box yMin] [$box xMin]
}

# Rows under 14 um beside a macro may be left without taps by the stock command, so
# every stretch of a row longer than the checkerboard's step of twice the distance gets one here
set tap_width   [$tap getWidth]
set tap_limit   [expr {round(2.0 * $tap_distance * $dbu)}]
set site_dbu    [$site getWidth]
set script_taps 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y    [$box yMin]
  set xs   {}
  if {[dict exists $tap_sites $y]} {
    foreach x [dict get $tap_sites $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  set last [expr {[$box xMin] - $tap_limit / 2}]
  lappend xs [expr {[$box xMax] + $tap_limit / 2}]
  foreach x $xs {
    while {$x - $last > $tap_limit + $tap_width} {
      set place [expr {$last + $tap_limit}]
      if {$place > [$box xMax] - $tap_width} {
        set place [expr {[$box xMax] - $tap_width}]
      }
      set place [expr {[$box xMin] + (($place - [$box xMin]) / $site_dbu) * $site_dbu}]
      set name "TAP_SCRIPT_[incr script_taps]"
      set inst [odb::dbInst_create $block $tap $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $place $y
      $inst setPlacementStatus LOCKED
      set last $place
    }
    set last $x
  }
}

set report [open [report_file floorplan.txt] a]
puts $report "taps"
puts $report [format "  %-28s %10d" "rows" [llength [$block getRows]]]
puts $report [format "  %-28s %10d" "taps by script" $script_taps]
close $report
