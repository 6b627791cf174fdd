# -----------------------------------------------------------------------------
# pins.tcl  Ports by interface on the square: ingest west, output east, the
#           rest south in the corridor and the channel mouths
# -----------------------------------------------------------------------------

# Side pins stand beside the band, clear of the macro rows' M4 obstructions
set side_low  [expr {$band_low + $macro_halo_y + 1.0}]
set side_high [expr {$band_high - $macro_halo_y - 1.0}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$side_low-$side_high

# Clock, reset and shift enable ports at the south centre, the register port
# around them
set centre_x   [expr {$die_w / 2.0}]
set clock_low  [expr {$centre_x - $clock_pin_span * $die_w / 2.0}]
set clock_high [expr {$centre_x + $clock_pin_span * $die_w / 2.0}]
if {$clock_low < $corridor_x0 || $clock_high > $corridor_x1} {
  error "the clock pins' span leaves the corridor"
}
set clock_ports [get_ports {clk cfg_clk rst_n cfg_rst_n scan_en}]
set_io_pin_constraint -pin_names $clock_ports -region bottom:$clock_low-$clock_high
set register_ports {}
foreach port [get_ports cfg_*] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend register_ports $port
  }
}
set_io_pin_constraint -pin_names $register_ports \
  -region bottom:[expr {$corridor_x0 - $register_pin_reach}]-[expr {$corridor_x1 + $register_pin_reach}]

# Openings of the south edge between the south row's macros, channels and
# corridor, each narrowed by a micron at both ends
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
  if {$x1 - $x0 > 2.0} {
    lappend openings [list $x0 $x1]
  }
}

# Scan ports: each core chain's pair in the opening nearest the middle of its
# stretch of the core, the configuration chain's in the corridor; the pairs
# of one opening spread evenly across it, west to east in chain order
set vertical_layer [lindex $pin_layers_vertical 0]
set by_opening [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_chain_count - 1} {
    set want [expr {($corridor_x0 + $corridor_x1) / 2.0}]
  } else {
    set want [expr {$core_llx + ($chain + 0.5) * $core_w / ($scan_chain_count - 1)}]
  }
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
  # In the corridor the scan pairs keep to its west end, clear of the clock span
  if {$x0 < $clock_low && $x1 > $clock_high} {
    set x1 [expr {$clock_low - 1.0}]
  }
  set step [expr {($x1 - $x0) / [llength $chains]}]
  set slot 0
  foreach chain $chains {
    set x [expr {$x0 + ($slot + 0.5) * $step}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer $vertical_layer -location [list [expr {$x - 0.5}] 0] \
      -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $vertical_layer -location [list [expr {$x + 0.5}] 0] \
      -force_to_die_boundary
    incr slot
  }
}

place_pins -hor_layers [lindex $pin_layers_horizontal 0] -ver_layers $vertical_layer \
  -corner_avoidance 2.0
