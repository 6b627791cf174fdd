# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# -----------------------------------------------------------------------------

# =============================================================================
# Flops by domain
# =============================================================================

set config_chain [expr {$scan_chain_count - 1}]
set core_flops   {}
set config_flops {}
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  lassign [inst_centre $inst] x y
  set entry [list $inst $x $y]
  if {$domain eq $config_clock_port} {
    lappend config_flops $entry
  } elseif {$domain eq $core_clock_port} {
    lappend core_flops $entry
  } else {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  if {[samples_other_domain $inst $domain]} {
    dict set first_stages $inst 1
  }
}

# =============================================================================
# Chain order
# =============================================================================

# Core chains: equal stripes west to east, each up its west half and down its east half
set core_chains [expr {$scan_chain_count - 1}]
set core_flops  [lsort -integer -index 1 $core_flops]
set total       [llength $core_flops]
set chains      {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first  [expr {$chain * $total / $core_chains}]
  set last   [expr {($chain + 1) * $total / $core_chains - 1}]
  set stripe [lrange $core_flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set up     [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
  set down   [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
  lappend chains [concat $up $down]
}

# Configuration chain: nearest neighbour from its scan input
set pin_box  [[lindex [[$block findBTerm "scan_in\[$config_chain\]"] getBPins] 0] getBBox]
set here_x   [$pin_box xMin]
set here_y   [$pin_box yMin]
set left     $config_flops
set ordered  {}
while {[llength $left] > 0} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $left $best]
  lappend ordered $entry
  set left [lreplace $left $best $best]
  lassign $entry - here_x here_y
}
lappend chains $ordered

# The crossings check fails a chain that ends on a first synchronizer stage
set moved_ends 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $order $index 0]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain $chain holds only first synchronizer stages"
  }
  if {$index != [llength $order] - 1} {
    set entry [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $entry]
    lset chains $chain $order
    incr moved_ends
  }
}

# =============================================================================
# Stitching
# =============================================================================

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan"]
    $iterm connect $net
  }
  return $net
}

set report [open [report_file scan_chains.txt] w]
puts $report [format "%-6s %8s  %-40s %s" chain flops "first flop" "last flop"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The port's tie to zero from the netlist gives way to the chain
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_port getNet]
  if {$tie_net ne "NULL"} {
    $output_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $output_port connect $net

  puts $report [format "%-6d %8d  %-40s %s" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
puts $report "first synchronizer stages: [dict size $first_stages], chain ends moved: $moved_ends"

# The tie that held the scan outputs low drives nothing now
puts $report "dead tie cells removed: [remove_dead_ties $block]"
close $report
