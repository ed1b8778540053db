tb/models/sg13g2_slgcp_1.v
rtl/common/clock_gate.sv
tests/unit/clock_gate/tb_clock_gate.sv
