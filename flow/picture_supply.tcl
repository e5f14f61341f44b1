foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply shapes from M6 up over one region, with the macros' outlines
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M6 V6 M7 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -area $::env(PICTURE_AREA) -width 800 $::env(PICTURE)
}
gui::show $view false
