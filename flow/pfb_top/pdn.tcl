source $::env(FLOW_DIR)/common.tcl

load_stage 2_scan_swap

# supplies, the SRAMs' periphery and array on VDD, the partitions' own pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps for the top's cells, TopMetal2 over the whole die as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_STRAP_WIDTH) \
  -pitch $::env(PDN_TOP_STRAP_PITCH) -offset $::env(PDN_TOP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their own TopMetal1 straps, joined from TopMetal2
define_pdn_grid -macro -name partition -cells $::env(PARTITION_MASTER) -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -macro -name sram -cells [join $::env(SRAM_MASTERS) |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) \
  -pitch $::env(PDN_SRAM_STRAP_PITCH) -offset $::env(PDN_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
