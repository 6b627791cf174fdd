# -----------------------------------------------------------------------------
# scan_swap.tcl  Every flop replaced by its scan twin
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

load_stage_database

set db    [ord::get_db]
set block [ord::get_db_block]

# Shift enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Flops and their twins
set swaps {}
set orphans {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop_master $master_name] || [string match SDF* $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq "" || [$db findMaster [lindex $twin 0]] eq "NULL"} {
    lappend orphans "[$inst getName] ($master_name)"
    continue
  }
  lappend swaps [list $inst {*}$twin]
}
if {[llength $orphans] > 0} {
  error "flops without a scan twin: [lrange $orphans 0 9]"
}

# Swap, keeping the name, place and nets; a Q flop gets an inverter behind its QN
set inverted 0
foreach swap $swaps {
  lassign $swap old twin_name invert
  set name [$old getName]
  $old rename "${name}__unscanned"
  set new [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  if {[$old isPlaced]} {
    $new setOrient [$old getOrient]
    set origin [$old getOrigin]
    $new setOrigin [lindex $origin 0] [lindex $origin 1]
    $new setPlacementStatus PLACED
  }
  foreach pin {CLK D} {
    [$new findITerm $pin] connect [[$old findITerm $pin] getNet]
  }
  [$new findITerm SE] connect $enable_net
  if {$invert} {
    set q_net [[$old findITerm Q] getNet]
    set qn_net [odb::dbNet_create $block "${name}__qn"]
    [$new findITerm QN] connect $qn_net
    regexp {_(ASAP7_75t_[A-Z]+)$} $twin_name -> suffix
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] "${name}__q"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  } else {
    [$new findITerm QN] connect [[$old findITerm QN] getNet]
  }
  odb::dbInst_destroy $old
}

# Clock gate test enables
set gates_moved 0
set gates_on_enable 0
foreach inst [$block getInsts] {
  if {![is_clock_gate_master [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  if {[$enable_pin getNet] eq $enable_net} {
    incr gates_on_enable
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $enable_net
  incr gates_moved
}
set ties_removed [remove_dead_ties $block]

# New instances join the supply nets by the floorplan's connection rules
global_connect

set report [open [report_file scan_swap.txt] w]
puts $report [format "%-28s %8d" "flops swapped" [llength $swaps]]
puts $report [format "%-28s %8d" "inverters behind Q flops" $inverted]
puts $report [format "%-28s %8d" "clock gates moved to scan_en" $gates_moved]
puts $report [format "%-28s %8d" "clock gates on scan_en" $gates_on_enable]
puts $report [format "%-28s %8d" "dead tie cells removed" $ties_removed]
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_flop_master $master_name]} {
    dict incr counts $master_name
  }
}
dict for {master_name count} $counts {
  puts $report [format "  %-26s %8d" $master_name $count]
}
close $report

save_stage_database
