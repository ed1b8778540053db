proc read_layout {stage} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/$stage.def
  file mkdir $::env(RESULTS_DIR)/pictures
}

# display settings apply only inside the viewer, which gui::show opens without a window
proc picture {name settings} {
  gui::restore_display_controls
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  eval $settings
  save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(RESULTS_DIR)/pictures/$name.png]
}
