# -----------------------------------------------------------------------------
# scan_enable.tcl  Buffer tree of the shift enable by location
# -----------------------------------------------------------------------------

# Halve a group of loads across its longer side until each fits the fanout
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis     [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted   [lsort -integer -index $axis $loads]
  set middle   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [split_by_location [lrange $sorted $middle end] $limit]]
}

set enable_net    [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_enable_buffer]
set buffer_width  [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]

# Levels from the leaves up, until the port drives a single buffer; above the
# leaves each buffer drives a few others, which lie far apart
set level 0
set level_counts {}
set fanout $scan_enable_fanout
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= 1} {
    break
  }
  incr level
  set index 0
  foreach group [split_by_location $loads $fanout] {
    # A netlist keeps nets and instances in one name space, so the buffer
    # takes a name apart from its net's
    set name   "scan_enable_${level}_[incr index]"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    set sum_x  0
    set sum_y  0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group] - $buffer_width / 2}] \
      [expr {$sum_y / [llength $group] - $buffer_height / 2}]
    $buffer setPlacementStatus PLACED
  }
  lappend level_counts $index
  set fanout $scan_enable_branching
}

# Repairs would take the tree apart, since the enable is constant in func
set_dont_touch [get_cells scan_enable_*]

set report [open [report_file scan_enable.txt] w]
puts $report [format "%-28s %s" "buffers by level, leaves first" $level_counts]
puts $report [format "%-28s %d, above them %d" "fanout of the leaves" $scan_enable_fanout $scan_enable_branching]
close $report
