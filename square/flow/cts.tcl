# -----------------------------------------------------------------------------
# cts.tcl  Clock trees of clk and cfg_clk, macros hung on them
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

load_stage_database

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_wire_rc -clock -layer $clock_wire_layer

# =============================================================================
# Macro clock pins
# =============================================================================

# The builder puts macros on a tree of their own, clocked far from their input
# registers, so their pins leave the build and join the register tree after it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}

# =============================================================================
# Tree
# =============================================================================

estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_tree_root_buffer $clock_max_slew $clock_max_skew

# =============================================================================
# Macros on the register tree
# =============================================================================

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Net one buffer above a tree net, or the net itself at a gate or a port
proc parent_clock_net {net} {
  set driver [net_source $net]
  if {$driver eq "NULL"} {
    return $net
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return $net
  }
  return [[lindex $inputs 0] getNet]
}

# Whether a clock net lies below the given net, through tree buffers only
proc below_clock_net {net root_name} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set parent [parent_clock_net $net]
    if {$parent eq $net} {
      return 0
    }
    set net $parent
  }
  return 0
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of each macro's old clock net: tree nets that clock registers
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_flop_master [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [net_source $net]
  if {$driver eq "NULL" || [is_clock_gate_master [[$driver getMaster] getName]]} {
    continue
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set leaves [$net getName] [list $net $x $y]
}

# Each macro gets a buffer of its own beside its clock pin, fed from the tree
# some levels above the nearest leaf, which gives its read path the same time
set report_lines {}
foreach entry $macro_clocks {
  lassign $entry macro root_name
  set pin [$macro findITerm $macro_clock_pin]
  lassign [pin_centre $pin] pin_x pin_y
  set leaf "NULL"
  set best -1
  dict for {name entry} $leaves {
    lassign $entry net x y
    if {![below_clock_net $net $root_name]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  if {$leaf eq "NULL"} {
    error "no leaf of the tree of $root_name reaches [$macro getName]"
  }
  set source $leaf
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set source [parent_clock_net $source]
  }

  # The buffer stands in the channel, off the pin edge of the macro
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x / double($dbu) + 1.0}]
  } else {
    set buffer_x [expr {$pin_x / double($dbu) - 2.0}]
  }
  $pin connect $source
  set macro_name [string map {. _ \\ "" \[ "" \] ""} [$macro getName]]
  insert_buffer -buffer_cell $macro_clock_buffer \
    -load_pins [get_pins [$macro getName]/$macro_clock_pin] \
    -buffer_name ${macro_name}_clock -net_name ${macro_name}_clock \
    -location [list $buffer_x [expr {$pin_y / double($dbu)}]]
  lappend report_lines [format "  %-44s %-28s %-28s %6.1f um" [$macro getName] [$leaf getName] \
    [$source getName] [expr {$best / double($dbu)}]]
}

# =============================================================================
# Scan order
# =============================================================================

source [file join $flow_dir scan_order.tcl]

# A tree net that feeds macro buffers carries their wires as well, up to
# 110 um in route-17, where its BUFx6f driver let the clock edge reach 85 ps,
# so its driver takes the root buffer's size
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set upsized 0
foreach entry $macro_clocks {
  set macro [lindex $entry 0]
  set buffer [net_source [[$macro findITerm $macro_clock_pin] getNet]]
  set driver [net_source [[$buffer findITerm A] getNet]]
  if {$driver ne "NULL" && [[$driver getMaster] getName] ne $clock_root_buffer
      && ![is_clock_gate_master [[$driver getMaster] getName]]} {
    $driver swapMaster $root_master
    incr upsized
  }
}

# Where the tree net above the macro buffers spans the channels of two pairs,
# its wire alone brought the buffers' inputs to 68 ps of transition at SS
# (trial g15-t0), so such a net gets a repeater halfway to its macro
# buffers, one for each group of buffers near each other
set repeated 0
proc repeat_macro_clock_nets {} {
  global macro_clocks macro_clock_pin macro_clock_repeater_span macro_clock_group_span \
    macro_clock_repeater block dbu repeated
  set buffer_nets {}
  foreach entry $macro_clocks {
    set macro [lindex $entry 0]
    set buffer [net_source [[$macro findITerm $macro_clock_pin] getNet]]
    dict lappend buffer_nets [[[$buffer findITerm A] getNet] getName] $buffer
  }
  dict for {name buffers} $buffer_nets {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    if {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu) <= $macro_clock_repeater_span} {
      continue
    }
    lassign [inst_centre [net_source $net]] driver_x driver_y

    # Buffers within the group span of the group's first share a repeater
    set groups {}
    foreach buffer $buffers {
      lassign [inst_centre $buffer] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [inst_centre [lindex $groups $index 0]] first_x first_y
        if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $macro_clock_group_span} {
          lset groups $index [concat [lindex $groups $index] [list $buffer]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $buffer]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach buffer $group {
        lassign [inst_centre $buffer] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins [$buffer getName]/A]
      }
      set count [llength $group]
      set x [expr {($sum_x / $count + $driver_x) / 2.0 / $dbu}]
      set y [expr {($sum_y / $count + $driver_y) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $macro_clock_repeater -load_pins $pins \
        -buffer_name macro_clock_repeater_$repeated -net_name macro_clock_repeater_$repeated \
        -location [list $x $y]
      incr repeated
    }
  }
}
if {$macro_clock_repeater_span > 0} {
  repeat_macro_clock_nets
}

# =============================================================================
# Macro clock lead
# =============================================================================

# A macro's inputs need about 50 ps of hold at every corner, which its clock
# gives when it comes that much ahead of the input registers. The fixed
# number of levels above the nearest leaf clocked the macros 8 to 48 ps ahead
# on the square's trees, and hold repair then added 5.3% to 5.8% delay cells
# (trials sq-t4, sq-t6, sq-t7), against 3.9% where half the macros came 56
# to 68 ps ahead (sq-t5). A macro that comes less than the lead ahead of the
# registers' mean therefore hangs one tree level higher, past its repeater,
# the net that it joins gets the root buffer's size as its driver, and the
# nets get repeaters again. Lifted without repeaters, the macro buffers'
# inputs reached 218 ps of transition (trial sq-t16); lifted for three
# rounds with root-size repeaters, the repeaters loaded the tree's upper
# nets to 95 ps (sq-t23), and for one round 90 ps (sq-t24), so no buffer
# joins a net that would then span more than the lift span
set ::clock_tree_built 1
read_sdc [stage_env SDC]
set lifted 0
for {set round 0} {$round < $macro_clock_lift_rounds} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk slow]
  set moved 0
  foreach entry $macro_clocks {
    set macro [lindex $entry 0]
    set arrival [get_property [get_pins [$macro getName]/$macro_clock_pin] arrival_max_rise]
    if {$register_mean - $arrival >= $macro_clock_lead} {
      continue
    }
    set input [[net_source [[$macro findITerm $macro_clock_pin] getNet]] findITerm A]
    set net [$input getNet]
    if {[string match macro_clock_repeater_* [$net getName]]} {
      set net [parent_clock_net $net]
    }
    set parent [parent_clock_net $net]
    if {$parent eq $net} {
      continue
    }
    set box [$parent getTermBBox]
    lassign [inst_centre [$input getInst]] x y
    set span [expr {(max([$box xMax], $x) - min([$box xMin], $x) + max([$box yMax], $y) - min([$box yMin], $y)) / double($dbu)}]
    if {$span > $macro_clock_lift_span} {
      continue
    }
    $input disconnect
    $input connect $parent
    set driver [net_source $parent]
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      $driver swapMaster $root_master
    }
    incr moved
  }
  incr lifted $moved
  if {$moved == 0} {
    break
  }
  if {$macro_clock_repeater_span > 0} {
    repeat_macro_clock_nets
  }
}
set ::clock_tree_built 0
read_sdc [stage_env SDC]

# The tree is taken as built again, so that later repairs may still shift it
# within the skew limit
keep_clock_tree $clock_max_skew

detailed_placement
global_connect
check_placement -verbose -report_file_name [report_file cts_check_placement.txt]

save_stage_database

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc [stage_env SDC]

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

# Worst slew over the clock pins of registers and macros, both corners
set worst_slew 0.0
set worst_pin ""
foreach clock_pin [all_registers -clock_pins] {
  set slew [get_property $clock_pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $clock_pin]
  }
}

set report [open [report_file cts.txt] w]
puts $report "macro clocks: leaf nearest the clock pin, source net, distance"
foreach line $report_lines {
  puts $report $line
}
puts $report "macro clock arrival at the slow corner against the registers' mean"
set register_mean [mean_clock_arrival clk slow]
foreach entry $macro_clocks {
  set macro [lindex $entry 0]
  set arrival [get_property [get_pins [$macro getName]/$macro_clock_pin] arrival_max_rise]
  puts $report [format "  %-44s %8.1f ps %+8.1f ps" [$macro getName] $arrival [expr {$arrival - $register_mean}]]
}
puts $report [format "%-28s %10.1f ps" "register mean arrival" $register_mean]
puts $report [format "%-28s %10d" "macro source drivers sized up" $upsized]
puts $report [format "%-28s %10d" "macro clock repeaters" $repeated]
puts $report [format "%-28s %10d" "macro buffers lifted" $lifted]
puts $report [format "%-28s %10.1f ps  %s" "worst clock pin slew" $worst_slew $worst_pin]
puts $report [format "%-28s %10.1f ps" "slew aim" $clock_max_slew]
puts $report [format "%-28s %10.1f ps" "skew limit" $clock_max_skew]
close $report

set report [report_file cts_timing.txt]
report_clock_skew -digits 1                                       > $report
report_clock_latency -digits 1                                    >> $report
report_worst_slack -max -digits 1                                 >> $report
report_worst_slack -min -digits 1                                 >> $report
report_tns -digits 1                                              >> $report
report_checks -path_delay max -group_path_count 3 -digits 1       >> $report
report_checks -path_delay min -group_path_count 3 -digits 1       >> $report
report_design_area                                                >> $report
