rtl/top/beam_distributor.sv
tests/unit/distributor/tb_distributor.sv
