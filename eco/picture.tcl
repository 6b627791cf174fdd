# -----------------------------------------------------------------------------
# picture.tcl  Small PNG of the ECO's layout with the new cells marked
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_physical_libraries
read_def [file normalize [stage_env DEF]]

set die_height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDefUnits])}]
set resolution [expr {$die_height / [stage_env PICTURE_HEIGHT 360]}]
set picture    [file normalize [stage_env PICTURE]]

# Cells and macros without wires, so that the new flops and the cells that
# the layout tool named for the change stand out
proc draw_picture {} {
  global resolution picture
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco*" -highlight 0
  select -type Inst -name "*_saturated*" -highlight 1
  select -type Inst -name "u_registers.saturation_*" -highlight 1
  save_image -resolution $resolution $picture
}

# The display controls act only inside the window
gui::show draw_picture false
