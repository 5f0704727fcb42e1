# Layout picture

source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach memory $memory_cells {
  read_lef $platform_dir/lef/$memory.lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and the supply straps up to M7
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 0.25 $::env(IMAGE_PNG)
