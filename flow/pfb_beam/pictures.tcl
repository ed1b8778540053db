source $::env(FLOW_DIR)/pictures.tcl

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
