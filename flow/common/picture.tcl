# ==========================================================================
# picture.tcl
# Picture of a layout from its DEF
# ==========================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 1.0 $::env(STAGE_PNG)
puts "picture.tcl: $::env(STAGE_PNG)"
