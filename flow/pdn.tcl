# -----------------------------------------------------------------------------
# pdn.tcl  Power grid from the M1 rails to the M9 pins
# -----------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $power_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.960 -pitch  2.160 -offset 0.540
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch  5.400 -offset 1.350
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.600 -offset 5.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.600 -offset 5.400

# The M6-M7 and M8-M9 cut pitches keep the via arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins on M4, reached by the M5 straps that cross them
define_pdn_grid -name memories -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.540
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen -failed_via_report [report_file pdn_failed_vias.txt]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.txt]
}
