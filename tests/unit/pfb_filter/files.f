-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/common/sync2.sv
tb/models/sg13g2_mux2_1.v
rtl/common/reset_sync.sv
rtl/common/ring_node.sv
rtl/common/sram_2p_256x32.sv
rtl/beam/filter_control.sv
rtl/beam/delay_line.sv
rtl/beam/coef_store.sv
rtl/beam/coef_multiplier.sv
rtl/beam/mac_lane.sv
rtl/beam/branch_output.sv
rtl/beam/beam_registers.sv
rtl/beam/beam_registers_samp.sv
rtl/beam/beam_filter.sv
tests/unit/pfb_filter/tb_beam_filter.sv
