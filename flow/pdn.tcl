# -----------------------------------------------------------------------------
# pdn.tcl  Power grid from the M1 rails to the M9 pins
# -----------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins along every strap of the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $power_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $power_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}]
}

# Each strap layer joins the one below it, the lowest the M2 rails
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach {layer width pitch offset} $power_straps {
  set cut_pitch {}
  if {[info exists power_cut_pitch($lower)]} {
    set cut_pitch [list -cut_pitch $power_cut_pitch($lower)]
  }
  add_pdn_connect -grid core -layers [list $lower $layer] {*}$cut_pitch
  set lower $layer
}

# Macro supply pins
lassign $macro_straps layer width pitch offset
define_pdn_grid -name memories -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid memories -layer $layer -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - $width}]
add_pdn_connect -grid memories -layers [list M4 $layer]
add_pdn_connect -grid memories -layers [list $layer M6]

pdngen -failed_via_report [report_file pdn_failed_vias.txt]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.txt]
}
