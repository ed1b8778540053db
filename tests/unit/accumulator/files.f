rtl/beam/prefix_adder_40.sv
rtl/beam/parity_accumulator.sv
tests/unit/accumulator/tb_accumulator.sv
