# -----------------------------------------------------------------------------
# pins.tcl  Ports on the square in release 1.0's order along each edge
# -----------------------------------------------------------------------------

# Every interface keeps its edge and the order of its pins along that edge
# in the abstract of release 1.0, which the copy carries as
# flow/abstract.lef; the positions are new. Ingest pins stand west and
# output pins east along the band, the clock, reset and shift enable pins
# at the south centre in the corridor, the register port beside them in the
# corridor, and each scan pair in a channel mouth
set abstract [file join $flow_dir abstract.lef]
set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle

# Signal pins of the abstract: name, layer, centre and size
set old_pins [dict create]
set name ""
set power 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set name [lindex $words 1]
      set power 0
    }
    USE {
      set power [expr {[lindex $words 1] in {POWER GROUND}}]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$name ne "" && !$power} {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        dict set old_pins $name [list $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
          [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      }
    }
    END {
      if {[lindex $words 1] eq $name} {
        set name ""
      }
    }
  }
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
if {[dict size $old_pins] != [llength $port_names]} {
  error "$abstract gives [dict size $old_pins] signal pins for [llength $port_names] signal ports"
}

# Pins of one group in their old order along the edge (index 1 for x, 2 for y)
proc old_order {pattern axis} {
  global old_pins
  set entries {}
  dict for {name entry} $old_pins {
    if {[string match $pattern $name]} {
      lappend entries [list $name [lindex $entry $axis]]
    }
  }
  return [lmap entry [lsort -real -index 1 $entries] {lindex $entry 0}]
}

# Places names in order at the given positions along an edge
proc place_in_order {names positions edge} {
  global old_pins die_w
  foreach name $names position $positions {
    lassign [dict get $old_pins $name] layer - - width height
    switch -- $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_w $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] \
      -force_to_die_boundary
  }
}

# Evenly spaced positions over a list of spans
proc spread_over {count spans} {
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / $count}]
  set positions {}
  set along [expr {$step / 2.0}]
  foreach span $spans {
    lassign $span low high
    while {[llength $positions] < $count && $along < $high - $low} {
      lappend positions [expr {$low + $along}]
      set along [expr {$along + $step}]
    }
    set along [expr {$along - ($high - $low)}]
  }
  return $positions
}

# =============================================================================
# Stream ports
# =============================================================================

# Beside the band, clear of the macro rows' M4 obstructions
set side_low  [expr {$band_low + $macro_halo_y + 1.0}]
set side_high [expr {$band_high - $macro_halo_y - 1.0}]
set names [old_order s_axis_* 2]
place_in_order $names [spread_over [llength $names] [list [list $side_low $side_high]]] west
set names [old_order m_axis_* 2]
place_in_order $names [spread_over [llength $names] [list [list $side_low $side_high]]] east

# =============================================================================
# Clock, reset and register ports
# =============================================================================

set centre_x   [expr {$die_w / 2.0}]
set clock_low  [expr {$centre_x - $clock_pin_spread / 2.0}]
set clock_high [expr {$centre_x + $clock_pin_spread / 2.0}]
if {$clock_pin_spread > $clock_pin_span * $die_w || $clock_low < $corridor_x0 || $clock_high > $corridor_x1} {
  error "the clock pins' spread leaves the south centre or the corridor"
}
set clock_ports {clk cfg_clk rst_n cfg_rst_n scan_en}
set names [lsort -command {apply {{a b} {
  global old_pins
  expr {[lindex [dict get $old_pins $a] 1] < [lindex [dict get $old_pins $b] 1] ? -1 : 1}
}}} $clock_ports]
place_in_order $names [spread_over [llength $names] [list [list $clock_low $clock_high]]] south

set names {}
foreach name [old_order cfg_* 1] {
  if {$name ni $clock_ports} {
    lappend names $name
  }
}
set register_spans [list \
  [list [expr {$corridor_x0 + $register_pin_inset}] [expr {$clock_low - 0.5}]] \
  [list [expr {$clock_high + 0.5}] [expr {$corridor_x1 - $register_pin_inset}]]]
place_in_order $names [spread_over [llength $names] $register_spans] south

# =============================================================================
# Scan ports
# =============================================================================

# Openings of the south edge between the south row's macros, less a micron
# at each end, without the corridor, which the ports above take
set south_boxes {}
foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  if {[$box yMin] <= round(($core_lly + 1.0) * $dbu)} {
    lappend south_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set south_boxes [lsort -real -index 0 $south_boxes]
set openings {}
for {set index 1} {$index < [llength $south_boxes]} {incr index} {
  set x0 [expr {[lindex $south_boxes [expr {$index - 1}] 1] + 1.0}]
  set x1 [expr {[lindex $south_boxes $index 0] - 1.0}]
  if {$x1 - $x0 > 2.0 && ($x1 < $corridor_x0 || $x0 > $corridor_x1)} {
    lappend openings [list $x0 $x1]
  }
}

# Each chain's pair in the opening nearest the middle of its stretch of the
# core, the configuration chain's at the east end as in release 1.0; the
# pairs of one opening spread evenly across it, in chain order
set by_opening [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set want [expr {$core_llx + ($chain + 0.5) * $core_w / $scan_chain_count}]
  set best -1
  set best_distance 1e9
  for {set index 0} {$index < [llength $openings]} {incr index} {
    lassign [lindex $openings $index] x0 x1
    set distance [expr {$want < $x0 ? $x0 - $want : ($want > $x1 ? $want - $x1 : 0.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend by_opening $best $chain
}
dict for {index chains} $by_opening {
  lassign [lindex $openings $index] x0 x1
  set step [expr {($x1 - $x0) / [llength $chains]}]
  set slot 0
  foreach chain $chains {
    set x [expr {$x0 + ($slot + 0.5) * $step}]
    place_in_order [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [list [expr {$x - 0.5}] [expr {$x + 0.5}]] south
    incr slot
  }
}

# Every port must stand where this script put it
foreach name $port_names {
  set bterm [$block findBTerm $name]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port $name has no pin"
  }
}
puts "pins placed in the order of $abstract: [llength $port_names] ports"
