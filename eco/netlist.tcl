# -----------------------------------------------------------------------------
# netlist.tcl  Functional change on the routed database, to global route
# -----------------------------------------------------------------------------

source flow/settings.tcl
source [stage_env ECO_PROCS]

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database extract_routed_parasitics

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
apply_routing_adjustments

proc is_fill_master {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}


# =============================================================================
# Port hold margin
# =============================================================================

# As in the routed repair of the start database: each port's hold budget
# keeps the port margin on top of the registers', counted from the mean
# clock arrival of its interface
proc indexed_ports {name first last} {
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports "$name\[$index\]"
  }
  return $ports
}

set last_core_chain [expr {$scan_chain_count - 2}]
set config_chain    [expr {$scan_chain_count - 1}]
set core_inputs    [concat {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready} \
                      [indexed_ports scan_in 0 $last_core_chain]]
set core_outputs   [concat {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast} \
                      [indexed_ports scan_out 0 $last_core_chain]]
set config_inputs  [list cfg_req cfg_we {cfg_addr[*]} {cfg_wdata[*]} "scan_in\[$config_chain\]"]
set config_outputs [list cfg_ack {cfg_rdata[*]} "scan_out\[$config_chain\]"]

foreach mode {func shift} {
  set_mode $mode
  set core_outside   [at_mean_arrival $core_clock_port]
  set config_outside [at_mean_arrival $config_clock_port]
  set_input_delay  {*}$core_outside   -min -$hold_margin(ports) [get_ports $core_inputs]
  set_output_delay {*}$core_outside   -min -$hold_margin(ports) [get_ports $core_outputs]
  set_input_delay  {*}$config_outside -min -$hold_margin(ports) [get_ports $config_inputs]
  set_output_delay {*}$config_outside -min -$hold_margin(ports) [get_ports $config_outputs]
}
set_mode func

sta::redirect_file_begin [report_file eco_netlist_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# =============================================================================
# New netlist
# =============================================================================

# The session of incremental global routing opens ahead of the edits
open_edit_session
set changed_nets [take_netlist [stage_env ECO_NETLIST]]

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed_cells {}
set resized_cells {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed_cells "$name [lindex $entry 0]"
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend resized_cells "$name [lindex $entry 0] [[$inst getMaster] getName]"
  }
}

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean of the pins that it connects to, taken
# over nets of fewer than 16 pins so that clock, scan enable and reset nets
# do not pull it; three sweeps let chains of new cells settle. Legalizing
# then moves it into the nearest free sites
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
for {set sweep 0} {$sweep < 3} {incr sweep} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getITerms]] >= 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [inst_centre [$other getInst]] other_x other_y
        incr sum_x $other_x
        incr sum_y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# =============================================================================
# Locked start cells
# =============================================================================

# Every start cell but fill stays where it is. Fill leaves the rows while
# the change is placed and routed, and the last stage fills the rows again,
# which gives the same fill cells wherever a gap did not change
set locked_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" \
      || [is_fill_master [[$inst getMaster] getName]]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked_cells $inst
}

set after_netlist [place_and_route_edits]

# =============================================================================
# Clock pins of the new flops
# =============================================================================

# A new flop joins the clock leaf of the nearest start flop below the same
# root (its unit's clock gate, or the clock port). Leaves differ in latency,
# since macros and late registers hang on their own, and a leaf that drives
# flops nearby arrives as the flops around the new one do. New flops spread
# over the leaves, each one already there counting as 20 um more distance:
# in a trial with 15 on one leaf, the later arrival there cost 7.7 ps
# of hold at the fast corner on paths the change did not touch
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc branch_root {net} {
  global root_cache
  set name [$net getName]
  if {[info exists root_cache($name)]} {
    return $root_cache($name)
  }
  set start $name
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  set root_cache($start) [$net getName]
  return [$net getName]
}

set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend flops_by_root [branch_root $clock_net] [list {*}[inst_centre $inst] $clock_net]
}

set clock_moves {}
set loaded_leaves [dict create]
set leaf_spread 20000
foreach inst $new_cells {
  if {![is_flop_master [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "new flop [$inst getName] has no clock"
  }
  set root [branch_root $net]
  if {![dict exists $flops_by_root $root]} {
    error "no start flop below $root for [$inst getName]"
  }
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance -1
  set best_cost -1
  foreach entry [dict get $flops_by_root $root] {
    lassign $entry flop_x flop_y leaf
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set cost $distance
    if {[dict exists $loaded_leaves [$leaf getName]]} {
      incr cost [expr {$leaf_spread * [dict get $loaded_leaves [$leaf getName]]}]
    }
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_distance $distance
    }
  }
  dict incr loaded_leaves [$best getName]
  if {$best ne $net} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  lappend clock_moves [list [$inst getName] $root [$net getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# =============================================================================
# Scan stitching of the new flops
# =============================================================================

# Each new flop enters the chain ahead of a start flop of its clock that is
# not a chain head, taking that flop's scan input and feeding it. A flop on
# the same clock leaf comes first, so that the shift path between the two
# sees no skew; the nearest one is taken
set new_flops {}
foreach inst $new_cells {
  if {[is_flop_master [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]] > 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lappend chain_flops [list $inst {*}[inst_centre $inst] [clock_port $clock_net] [$clock_net getName]]
}

set stitches {}
set taken [dict create]
foreach inst $new_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_port $clock_net]
  lassign [inst_centre $inst] x y
  set best ""
  set best_cost -1
  set best_distance 0
  foreach entry $chain_flops {
    lassign $entry flop flop_x flop_y flop_domain flop_leaf
    if {$flop_domain ne $domain || [dict exists $taken [$flop getName]]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set cost [expr {$distance + ($flop_leaf eq [$clock_net getName] ? 0 : 1000000000)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $flop
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain flop of $domain for [$inst getName]"
  }
  dict set taken [$best getName] 1
  set next_input [$best findITerm SI]
  set chain_net [$next_input getNet]
  set new_input [$inst findITerm SI]
  $new_input disconnect
  $new_input connect $chain_net
  $next_input disconnect
  $next_input connect [[$inst findITerm QN] getNet]
  lappend stitches [list [$inst getName] [$best getName] [expr {$best_distance / 1000.0}] \
    [expr {$best_cost < 1000000000 ? "same leaf" : "other leaf"}]]
}
set dead_ties [remove_dead_ties $block]
set new_cells {}
dict for {name -} $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}

# =============================================================================
# Global route of the changed nets
# =============================================================================

set after_stitch [place_and_route_edits]

# Repair reaches only the nets of new cells and of stitched scan inputs, so
# that the paths the change did not touch keep their cells and wires. The
# flow's own reading of port hold in shift mode differs from sign-off's by
# up to 40 ps on the chain heads of the start database, which must stay as
# they are
set touched_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach stitch $stitches {
  set net [[[$block findInst [lindex $stitch 1]] findITerm SI] getNet]
  dict set touched_nets [$net getName] 1
}
set_dont_touch [get_cells -filter "ref_name !~ FILLER* && ref_name !~ DECAP*" *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched_nets] {
  unset_dont_touch [get_nets $name]
}

# Slew and load first, then setup to the margin of the start database's
# global route repair, then hold misses; the delay cells serve hold alone
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin(global_route)
with_hold_cells {
  repair_timing -hold -skip_pin_swap -hold_margin 0
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set after_repair [place_and_route_edits]
close_edit_session

foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}

set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    lappend new_cells $inst
  }
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend repair_cells $inst
  }
}

save_stage_database

# =============================================================================
# Reports
# =============================================================================

set removed_cells {}
set removed_fill 0
set resized_cells {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[is_fill_master [lindex $entry 0]]} {
      incr removed_fill
    } else {
      lappend removed_cells "$name [lindex $entry 0]"
    }
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend resized_cells "$name [lindex $entry 0] [[$inst getMaster] getName]"
  }
}

set moved_cells {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
    lappend moved_cells $name
  }
}

set report [open [report_file eco_netlist.txt] w]
puts $report "nets with other pins      [llength $changed_nets]"
puts $report "cells added by the netlist [llength $new_cells]"
puts $report "cells added by repair     [llength $repair_cells]"
puts $report "cells removed             [llength $removed_cells]"
puts $report "cells resized             [llength $resized_cells]"
puts $report "start cells moved         [llength $moved_cells]"
puts $report "fill cells removed        $removed_fill"
puts $report "dead tie cells removed    $dead_ties"
puts $report "after the netlist         $after_netlist"
puts $report "after clocks and scan     $after_stitch"
puts $report "after repair              $after_repair"
puts $report "\nclock leaves of the new flops (flop, root, given, taken, distance um)"
foreach move $clock_moves {
  puts $report "  [join $move {  }]"
}
puts $report "\nscan stitches (new flop, ahead of, distance um)"
foreach stitch $stitches {
  puts $report "  [join $stitch {  }]"
}
puts $report "\nremoved cells"
foreach cell $removed_cells {
  puts $report "  $cell"
}
puts $report "\nresized cells"
foreach cell $resized_cells {
  puts $report "  $cell"
}
puts $report "\nmoved start cells"
foreach cell $moved_cells {
  puts $report "  $cell"
}
puts $report "\nnew cells"
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $report

sta::redirect_file_begin [report_file eco_netlist_timing.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
