rtl/common/ring_node.sv
rtl/top/secded_pkg.sv
rtl/top/secded_encode.sv
rtl/top/top_registers.sv
tests/unit/top_registers/tb_top_registers.sv
