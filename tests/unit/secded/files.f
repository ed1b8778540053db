rtl/top/secded_pkg.sv
rtl/top/secded_encode.sv
rtl/top/secded_decode.sv
tests/unit/secded/tb_secded.sv
