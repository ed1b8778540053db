-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/models/sg13g2_mux2_1.v
rtl/common/sync2.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_512x64.sv
rtl/top/secded_pkg.sv
rtl/top/secded_encode.sv
rtl/top/secded_decode.sv
rtl/top/scrubber.sv
tests/unit/scrubber/tb_scrubber.sv
