foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/9_final.def
file mkdir $::env(RESULTS_DIR)/pictures

# the cells that the start database lacks, one name a line as the DEF writes it, drawn in the
# first highlight group
set in [open $::env(ECO_NEW_CELLS)]
set names [split [string trim [read $in]] \n]
close $in

gui::show {
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach name $names {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(RESULTS_DIR)/pictures/eco.png]
} false
