# -----------------------------------------------------------------------------
# spares.tcl  Spare cells for metal-only changes, spread over the cell area
# -----------------------------------------------------------------------------

# Sourced by place.tcl before the first global placement, with the macros,
# taps and pins placed. Each cluster is one run of cells in one row: the
# cells of spare_cluster and a tie cell whose net holds every spare input low.
# Gates and ties are held from repair (dont_touch) and placed FIRM, so that
# no placement moves them. The spare flops are scan flops on the core clock
# with their data input tied: the scan scripts stitch them into the chains
# and the tree builder clocks them, so they are shifted, clocked and timed
# as every other flop, and a later change takes them by metal alone

set row_site   [[lindex [$block getRows] 0] getSite]
set site_dbu   [$row_site getWidth]
set row_dbu    [$row_site getHeight]
set core_box   [$block getCoreArea]
set tie_master [$db findMaster $spare_tie_master]
set clock_net  [[$block findBTerm $core_clock_port] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$tie_master eq "NULL" || $clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spare cells need $spare_tie_master, and nets on $core_clock_port and scan_en"
}
set cluster_masters {}
foreach {name count} $spare_cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters $master
  }
}
set cluster_width [$tie_master getWidth]
foreach master $cluster_masters {
  incr cluster_width [$master getWidth]
}

# =============================================================================
# Cluster centres
# =============================================================================

# Candidates on a 2 um grid over the core, outside every macro and its halo
# with 2 um to spare; the centres are picked farthest first from the core's
# middle, which spreads them evenly and bounds the largest distance from any
# candidate to its nearest centre
set keepouts {}
foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] - round(($macro_halo_x + 2.0) * $dbu)}] \
    [expr {[$box yMin] - round(($macro_halo_y + 2.0) * $dbu)}] \
    [expr {[$box xMax] + round(($macro_halo_x + 2.0) * $dbu)}] \
    [expr {[$box yMax] + round(($macro_halo_y + 2.0) * $dbu)}]]
}
set step [expr {round(2.0 * $dbu)}]
set edge [expr {round(3.0 * $dbu)}]
set candidates {}
for {set x [expr {[$core_box xMin] + $edge}]} {$x <= [$core_box xMax] - $edge - $cluster_width} {incr x $step} {
  for {set y [expr {[$core_box yMin] + $edge}]} {$y <= [$core_box yMax] - $edge} {incr y $step} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $cluster_width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}

lassign $spare_grid across up
set cluster_count [expr {$across * $up}]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set nearest {}
foreach point $candidates {
  lassign $point x y
  lappend nearest [expr {hypot($x - $middle_x, $y - $middle_y)}]
}
set centres {}
for {set pick 0} {$pick < $cluster_count} {incr pick} {
  set best -1
  set best_distance -1e30
  set index 0
  foreach distance $nearest {
    if {$pick == 0} {
      set distance [expr {-$distance}]
    }
    if {$distance > $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $candidates $best] cx cy
  lappend centres [list $cx $cy]
  set updated {}
  foreach point $candidates distance $nearest {
    lassign $point x y
    set here [expr {hypot($x - $cx, $y - $cy)}]
    lappend updated [expr {$pick == 0 ? $here : min($distance, $here)}]
  }
  set nearest $updated
}
set covering [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}]

# =============================================================================
# Rows and what already stands in them
# =============================================================================

set row_of [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {([$box yMin] / $row_dbu) * $row_dbu}]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# First free run of the cluster's width at or east of x in the row at y
proc free_run {y x width} {
  global taken row_of site_dbu
  if {![dict exists $row_of $y]} {
    return ""
  }
  lassign [dict get $row_of $y] row_x0 row_x1
  set x [expr {$row_x0 + (($x - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach span $spans {
    lassign $span x0 x1
    if {$x + $width <= $x0} {
      break
    }
    if {$x < $x1} {
      set x [expr {$row_x0 + (($x1 - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    }
  }
  if {$x + $width > $row_x1} {
    return ""
  }
  return $x
}

# =============================================================================
# Clusters
# =============================================================================

set cluster 0
set spare_cells 0
foreach centre $centres {
  lassign $centre cx cy
  set y [expr {([$core_box yMin] + (($cy - [$core_box yMin]) / $row_dbu) * $row_dbu)}]
  set x [free_run $y [expr {$cx - $cluster_width / 2}] $cluster_width]
  if {$x eq ""} {
    error "no room for spare cluster $cluster near [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]"
  }
  set orient [lindex [dict get $row_of $y] 2]
  set tie_net [odb::dbNet_create $block "${spare_prefix}low_$cluster"]
  set tie [odb::dbInst_create $block $tie_master "${spare_prefix}tie_$cluster"]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  set kind_index [dict create]
  foreach master $cluster_masters {
    set kind [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
    dict incr kind_index $kind
    set inst [odb::dbInst_create $block $master \
      "${spare_prefix}${kind}_${cluster}_[expr {[dict get $kind_index $kind] - 1}]"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $enable_net }
        default { $iterm connect $tie_net }
      }
    }
    lappend placed $inst
  }
  foreach inst $placed {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![is_flop_master [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr spare_cells
  }
  dict lappend taken $y [list [[[lindex $placed 0] getBBox] xMin] $x]
  incr cluster
}
global_connect

set report [open [report_file spares.txt] w]
puts $report [format "%-28s %10d" "clusters" $cluster]
puts $report [format "%-28s %10d" "spare cells with ties" $spare_cells]
foreach {name count} $spare_cluster {
  puts $report [format "  %-26s %10d" $name [expr {$count * $cluster}]]
}
puts $report [format "%-28s %10.1f um" "largest distance to a centre" $covering]
close $report
puts "spare cells: $cluster clusters, $spare_cells cells, every candidate within [format %.1f $covering] um of a cluster"
