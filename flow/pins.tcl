# -----------------------------------------------------------------------------
# pins.tcl  Ports by interface: ingest west, output east, the rest south
# -----------------------------------------------------------------------------

# Side pins stay below the macro row, whose M4 obstructions cover the upper edge
set side_low  [expr {$core_lly + 1.0}]
set side_high [expr {$macro_y - $macro_halo_y - 1.0}]
set centre_x  [expr {$die_w / 2.0}]
set clock_low  [expr {$centre_x - $clock_pin_span * $die_w / 2.0}]
set clock_high [expr {$centre_x + $clock_pin_span * $die_w / 2.0}]

set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$side_low-$side_high
set clock_ports [get_ports {clk cfg_clk rst_n cfg_rst_n scan_en}]
set_io_pin_constraint -pin_names $clock_ports -region bottom:$clock_low-$clock_high
set register_ports {}
foreach port [get_ports cfg_*] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend register_ports $port
  }
}
set_io_pin_constraint -pin_names $register_ports -region bottom:*

# Scan ports in chain order along the south edge, each pair below its stretch of the core
set vertical_layer [lindex $pin_layers_vertical 0]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$core_llx + ($chain + 0.5) * $core_w / $scan_chain_count}]
  place_pin -pin_name "scan_in\[$chain\]"  -layer $vertical_layer -location [list [expr {$x - 1.0}] 0] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $vertical_layer -location [list [expr {$x + 1.0}] 0] \
    -force_to_die_boundary
}

place_pins -hor_layers [lindex $pin_layers_horizontal 0] -ver_layers $vertical_layer \
  -corner_avoidance 2.0
