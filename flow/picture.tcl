# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::fit

  gui::set_display_controls "*"                         visible false
  gui::set_display_controls "Layers/*"                  visible true
  gui::set_display_controls "Instances/*"               visible true
  gui::set_display_controls "Instances/Physical/*"      visible false
  gui::set_display_controls "Nets/*"                    visible true
  gui::set_display_controls "Nets/Power"                visible false
  gui::set_display_controls "Nets/Ground"               visible false
  gui::set_display_controls "Shape Types/*"             visible true
  gui::set_display_controls "Misc/Instances/*"          visible false
  gui::set_display_controls "Misc/Instances/Pins"       visible true
  gui::set_display_controls "Misc/Instances/Blockages"  visible true
  gui::set_display_controls "Misc/Scale bar"            visible true

  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}

# A viewer started with -gui writes no image of a large layout from a script,
# so the script starts the viewer itself, which closes after drawing.
if {[gui::enabled]} {
  error "start the picture without -gui"
}
gui::show draw_picture false
