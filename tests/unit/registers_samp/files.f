rtl/common/sync2.sv
rtl/beam/beam_registers_samp.sv
tests/unit/registers_samp/tb_registers_samp.sv
