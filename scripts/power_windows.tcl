# -----------------------------------------------------------------------------
# power_windows.tcl  Standard-cell power of each workload window
# -----------------------------------------------------------------------------

source flow/settings.tcl

set report [stage_env REPORT]
set vcd    [stage_env VCD]
set scope  [stage_env SCOPE]

# =============================================================================
# Design, corners and parasitics
# =============================================================================

# Sign-off reads power at the typical corner, so it joins the slow one here
set corner_process(typical) TT
set corner_names {typical slow}
read_libraries
read_db [stage_env IN_DB]
apply_layer_settings
extract_routed_parasitics
set ::clock_tree_built 1
read_sdc [stage_env SDC]
set_propagated_clock [all_clocks]

# =============================================================================
# Windows
# =============================================================================

# Power groups of the text report: internal, switching, leakage, total (W)
proc power_groups {corner} {
  with_output_to_variable text {report_power -corner $corner -digits 6}
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
          $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  if {![dict exists $groups Total]} {
    error "no power total for corner $corner:\n$text"
  }
  return $groups
}

set handle [open $report w]
puts $handle [format "%-8s %-8s %-14s %12s %12s %12s %12s %12s" \
  window corner group internal_mw switching_mw leakage_mw total_mw annotated]
foreach {window start_ns end_ns} [stage_env WINDOWS] {
  # The dump holds nets of the flat netlist and counts in ps
  read_vcd -nets -scope $scope -begin_time [expr {round($start_ns * 1000)}] \
    -end_time [expr {round($end_ns * 1000)}] $vcd
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp {vcd\s+(\d+)} $annotation -> from_dump]
      || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "no annotation count in:\n$annotation"
  }
  set annotated [format "%.1f%%" [expr {100.0 * $from_dump / max(1, $from_dump + $missing)}]]
  puts "window $window $start_ns to $end_ns ns, $annotated of the pins from the dump"

  # Sign-off asks the workload for the activity of 95% of the pins
  if {$from_dump < 0.95 * ($from_dump + $missing)} {
    error "window $window: only $annotated of the pins have activity from the dump"
  }
  foreach corner $corner_names {
    set groups [power_groups $corner]
    dict for {group values} $groups {
      puts $handle [format "%-8s %-8s %-14s %12.4f %12.4f %12.4f %12.4f %12s" $window $corner $group \
        {*}[lmap value $values {expr {$value * 1e3}}] $annotated]
    }
    # Macros and pads leave the standard-cell figure
    set cells [dict get $groups Total]
    foreach group {Macro Pad} {
      if {[dict exists $groups $group]} {
        set cells [lmap value $cells other [dict get $groups $group] {expr {$value - $other}}]
      }
    }
    set cells [lmap value $cells {expr {$value * 1e3}}]
    puts $handle [format "%-8s %-8s %-14s %12.4f %12.4f %12.4f %12.4f %12s" $window $corner \
      standard_cells {*}$cells $annotated]
  }
}
close $handle
