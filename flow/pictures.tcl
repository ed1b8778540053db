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

read_layout 6_detail_place

gui::show {
  gui::save_display_controls
  picture floorplan {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/Metal1" visible false
  }
  picture placement {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
  }
  picture density {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
} false
