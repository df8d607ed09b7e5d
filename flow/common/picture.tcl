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
# Microns per pixel: 1.0 for inspection, 5.0 for the README's picture
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}]
save_image -resolution $resolution $::env(STAGE_PNG)
puts "picture.tcl: $::env(STAGE_PNG)"
