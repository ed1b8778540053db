-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/models/sg13g2_mux2_1.v
rtl/common/sync2.sv
rtl/common/reset_sync.sv
rtl/common/ring_node.sv
rtl/common/clock_gate.sv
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
rtl/beam/prefix_adder_40.sv
rtl/beam/parity_accumulator.sv
rtl/beam/squarer.sv
rtl/beam/complex_multiplier.sv
rtl/beam/twiddle_table.sv
rtl/beam/skid_buffer.sv
rtl/beam/radix4_butterfly.sv
rtl/beam/checksum_weights_pkg.sv
rtl/beam/fft_engine.sv
rtl/beam/energy_check.sv
rtl/beam/checksum_input.sv
rtl/beam/checksum_unit.sv
rtl/beam/fft_core.sv
rtl/beam/pfb_beam.sv
tests/unit/pfb_beam/tb_pfb_beam.sv
