foreach lef $::env(CMAP_LEFS) {
  read_lef $lef
}
read_def $::env(CMAP_DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 600 $::env(CMAP_IMAGE)
