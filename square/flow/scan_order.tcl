# -----------------------------------------------------------------------------
# scan_order.tcl  Chains reordered along the built clock tree, ports first
# -----------------------------------------------------------------------------

# A link between flops on different clock gates or leaves carries the skew and
# the derate of their uncommon clock paths, and most such links missed hold in
# shift. Each domain's flops are taken in the order of its tree, so that
# neighbours share a leaf, and by location within each leaf and between
# neighbouring branches.

# =============================================================================
# Tree order
# =============================================================================

proc is_tree_cell {inst} {
  set master_name [[$inst getMaster] getName]
  if {[is_clock_gate_master $master_name]} {
    return 1
  }
  return [regexp {^(BUF|INV|CKINV)} $master_name]
}

proc distance {from_x from_y to_x to_y} {
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# Flops below a tree net, with the sum of their locations
proc subtree_flops {net} {
  global subtree_memo
  set name [$net getName]
  if {[info exists subtree_memo($name)]} {
    return $subtree_memo($name)
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin_name eq "CLK"} {
      lassign [inst_centre $inst] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    } elseif {[is_tree_cell $inst] && $pin_name ne "ENA" && $pin_name ne "SE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [subtree_flops [$output getNet]] more more_x more_y
          incr count $more
          incr sum_x $more_x
          incr sum_y $more_y
        }
      }
    }
  }
  set subtree_memo($name) [list $count $sum_x $sum_y]
  return $subtree_memo($name)
}

# Flops of a tree net in order: its own flops and its branches are visited by
# nearest neighbour from the last flop taken, each branch as a whole
proc tree_order {net here_x here_y} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin_name eq "CLK"} {
      lappend items [list flop $inst {*}[inst_centre $inst]]
    } elseif {[is_tree_cell $inst] && $pin_name ne "ENA" && $pin_name ne "SE"} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lassign [subtree_flops [$output getNet]] count sum_x sum_y
        if {$count > 0} {
          lappend items [list branch [$output getNet] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
      }
    }
  }

  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set gap [distance $here_x $here_y [lindex $item 2] [lindex $item 3]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set here_x $x
      set here_y $y
    } else {
      set branch [tree_order $object $here_x $here_y]
      set order [concat $order $branch]
      lassign [inst_centre [lindex $branch end]] here_x here_y
    }
  }
  return $order
}

proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Chains of the placed order
# =============================================================================

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The net behind the scan input port and its buffer, which takes the first
# flop, and the input of the scan output port's buffer, which takes the last
# flop's output. Repairs may have moved either end behind inverter pairs,
# which the new links leave out
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

proc chain_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$port getNet]]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}

# Links whose flops hang on different leaves, before the new order
proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Next flop of a chain from a net, through repeaters
proc next_scan_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0 || [llength $seen] > 16} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc placed_chain {head} {
  set order {}
  set inst [next_scan_flop $head]
  while {$inst ne ""} {
    lappend order $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  return $order
}

set changes_before 0
foreach head $heads {
  incr changes_before [leaf_changes [placed_chain $head]]
}

# =============================================================================
# New order
# =============================================================================

set config_chain [expr {$scan_chain_count - 1}]
set core_chains  $config_chain

lassign [port_centre $block $core_clock_port] here_x here_y
set core_order [tree_order [[$block findBTerm $core_clock_port] getNet] $here_x $here_y]
lassign [port_centre $block "scan_in\[$config_chain\]"] here_x here_y
set config_order [tree_order [[$block findBTerm $config_clock_port] getNet] $here_x $here_y]

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $core_order] + [llength $config_order] != $flop_count} {
  error "the clock trees reach [expr {[llength $core_order] + [llength $config_order]}] of $flop_count scan flops"
}

# Equal runs of the core order, handed to the chains west to east as their
# ports stand on the south edge; the configuration domain takes the last chain
set runs {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set run   [lrange $core_order $first $last]
  set sum_x 0
  foreach inst $run {
    incr sum_x [lindex [inst_centre $inst] 0]
  }
  lappend runs [list [expr {$sum_x / [llength $run]}] $run]
}
set chains [lmap entry [lsort -integer -index 0 $runs] {lindex $entry 1}]

# Each core chain starts at a flop near its scan input and ends at the flop
# before that one in the tree order, which shares its leaf, so that the
# wires of both ports stay short and the run's own ends meet inside the
# chain. On the square the runs lay up to 280 um from their ports, and a
# scan input's functional budget then bound setup (trial sq-t13). Both
# flops take the scan ports' budgets, so both must be clocked near the
# registers' mean; the nearest flop alone put a bus register 89 ps late at
# a port (trial sq-t16)
set ::clock_tree_built 1
read_sdc [stage_env SDC]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
proc near_mean {inst} {
  global register_mean scan_port_skew
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  return [expr {abs($arrival - $register_mean) <= $scan_port_skew}]
}
set rotated {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set order [lindex $chains $chain]
  lassign [port_centre $block "scan_in\[$chain\]"] port_x port_y
  set candidates {}
  set index 0
  foreach inst $order {
    lassign [inst_centre $inst] x y
    lappend candidates [list $index [distance $port_x $port_y $x $y]]
    incr index
  }
  set best 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set index [lindex $candidate 0]
    set previous [expr {$index == 0 ? [llength $order] - 1 : $index - 1}]
    if {[near_mean [lindex $order $index]] && [near_mean [lindex $order $previous]]} {
      set best $index
      break
    }
  }
  lappend rotated [concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]]
}
set chains $rotated
set ::clock_tree_built 0
read_sdc [stage_env SDC]
lappend chains $config_order

# The crossings check fails a chain that ends on a first synchronizer stage
set moved_ends 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order  [lindex $chains $chain]
  set domain [expr {$chain == $config_chain ? $config_clock_port : $core_clock_port}]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![samples_other_domain [lindex $order $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain holds only first synchronizer stages"
  }
  if {$index != [llength $order] - 1} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
    lset chains $chain $order
    incr moved_ends
  }
}

# =============================================================================
# Stitching
# =============================================================================

# Every scan input and chain end lets go first, so that the buffers between
# old neighbours can be found dead afterwards
set released {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] {
    set iterm [$inst findITerm SI]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
  }
  set tail [lindex $tails $chain]
  lappend released [[$tail getNet] getName]
  $tail disconnect
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [lindex $heads $chain]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]__scan"]
      $output connect $net
    }
  }
  [lindex $tails $chain] connect $net
}

# Repeaters that only fed old neighbours drive nothing now
set removed_buffers 0
set queue $released
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![is_repeater $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_buffers
  if {$input_net ne "NULL"} {
    lappend queue [$input_net getName]
  }
}

set changes_after 0
foreach chain $chains {
  incr changes_after [leaf_changes $chain]
}

set report [open [report_file scan_order.txt] w]
puts $report [format "%-6s %8s %8s  %-40s %s" chain flops leaves "first flop" "last flop"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  puts $report [format "%-6d %8d %8d  %-40s %s" $chain [llength $order] [expr {[leaf_changes $order] + 1}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "links between leaves: $changes_before before, $changes_after after"
puts $report "chain ends moved off first synchronizer stages: $moved_ends"
puts $report "repeaters removed from old links: $removed_buffers"
close $report
