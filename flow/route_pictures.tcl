foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/9_final.def
file mkdir $::env(RESULTS_DIR)/pictures

# display settings apply only inside the viewer, which gui::show opens without a window
proc picture {name settings} {
  gui::restore_display_controls
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  eval $settings
  save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(RESULTS_DIR)/pictures/$name.png]
}

gui::show {
  gui::save_display_controls
  picture routed {}
  picture signals {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  picture clock {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
} false
