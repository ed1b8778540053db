set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# registers keep the names, values and polarity of the RTL, also where they are constant
# or equal, so that the netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every module keeps its cells apart for the counts, with logic optimised across
set_keep_hierarchy -all -across

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the reset synchronizers' test selection stays the mux cell that the RTL places
set selects [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" u_test_select]
if {[llength $selects]} {
  set_dont_touch $selects
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format full > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_check_types -violators > $out/design_rules.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv

write_netlist $out/$top.v
