# -----------------------------------------------------------------------------
# picture.tcl  Small PNG of a layout from its DEF
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

read_physical_libraries
read_def [file normalize [stage_env DEF]]

set die_height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDefUnits])}]
set resolution [expr {$die_height / [stage_env PICTURE_HEIGHT 360]}]
set picture    [file normalize [stage_env PICTURE]]

# Cells and macros over the signal layers, without the supply straps
proc draw_picture {} {
  global resolution picture
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $resolution $picture
}

# The display controls act only inside the window
gui::show draw_picture false
