# The first pass loads the layout and runs this script again inside the
# viewer, which alone can set what is drawn.
if {![info exists ::picture_layout_read]} {
  set ::picture_layout_read 1
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOW_DEF)
  gui::show "source [info script]" false
} else {
  # Cells, macros, pins and signal wires; fill cells and the supply grid are left out.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 900 $::env(FLOW_PICTURE)
}
