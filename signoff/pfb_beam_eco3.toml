include = "signoff/pfb_beam.limits.toml"
design = "build/$eco/pfb_beam.json"
patience = 2

[vars]
eco = "eco3"

[files]
synth = "build/$eco/synth/pfb_beam/pfb_beam.v"
def = "build/$eco/route/pfb_beam/9_final.def"
gds = "build/$eco/route/pfb_beam/pfb_beam.gds"

# ECO 3's edits on release 1.3's routed database
[frozen]
start = "build/eco2/route/pfb_beam/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO adds and removes logic, so only the partition's outline, ports and pins are kept"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition is tested where it stands, in the top's bench, beside the top's golden copy
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the layout is built on the kit's own views, whose via rules the database names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/pfb_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_beam_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfb_beam_capture.sdc"]

# port budgets of the partition, from the top's corridor registers
[[timing.port]]
name = "in_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 1.5]

[[timing.port]]
name = "chk_*"
output_ns = [0.0, 1.5]

[[timing.port]]
name = "coef_ack"
output_ns = [0.0, 1.5]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# resets
[[crossing]]
scheme = "reset"
from = ["rst_samp_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously, released by a two-flop reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_filter/u_reset_ring/stage4"]
modes = ["func"]
reason = "the synchronized clk_ring reset also clears the first two stages of the clk_samp view of that reset, whose plain stages retime it, so that the view lasts until every clk_ring register is released"

[[crossing]]
scheme = "other"
from = ["rst_samp_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets high through scan shift and capture"

# coefficient crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_filter/u_coef_store/request_ring*"]
reason = "coef_req toggle, registered in clk_ring and synchronized into clk_samp"

[[crossing]]
scheme = "qualified"
from = ["u_filter/u_coef_store/address_ring*", "u_filter/u_coef_store/data_ring*"]
reason = "coefficient address and data, held by the scrubber from coef_req to coef_ack and loaded only after the synchronized toggle"

# configuration registers
[[crossing]]
scheme = "synchroniser"
from = ["u_filter/u_registers/check_enable*", "u_filter/u_registers/inject_armed*"]
reason = "CHECK_ENABLE and INJECT bits, each a static level between ring writes, synchronized bit by bit; the frame in progress may use either value"

[[crossing]]
scheme = "synchroniser"
from = ["u_filter/u_registers/tolerance_toggle*"]
reason = "toggled by every ring write of TOL_ENERGY or TOL_CHECKSUM"

[[crossing]]
scheme = "qualified"
from = ["u_filter/u_registers/tol_energy*", "u_filter/u_registers/tol_checksum*"]
reason = "tolerances, static between ring writes and loaded into clk_samp only after the synchronized tolerance toggle"

# counter copies
[[crossing]]
scheme = "synchroniser"
from = ["u_filter/u_registers/count_request*", "u_filter/u_registers_samp/count_ack*", "u_filter/u_registers_samp/inject_done*"]
reason = "counter copy request and acknowledge toggles, and the fault-applied flags, each synchronized into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_filter/u_registers_samp/frame_snapshot*", "u_filter/u_registers_samp/fail_snapshot*",
        "u_filter/u_registers_samp/sat_snapshot*", "u_filter/u_registers_samp/verdict_snapshot*"]
reason = "counter snapshots, held by clk_samp from the acknowledge to the next request and copied only after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# ECO 3's findings in the partition, each planted in the patched copy with its fix taken out
[[fault]]
name = "eco3_partition_copies"
build = "sh tests/faults/plant_eco3.sh eco3_partition_copies"
fails = "bench:run/test=reset_ring"

[[fault]]
name = "eco3_early_rotation"
build = "sh tests/faults/plant_eco3.sh eco3_early_rotation"
fails = "bench:run/test=input_faults"

# ECO 3's size, from its edit script: it creates 1,137 cells (the new cones, one register,
# two clock buffers and their tie cells) and sweeps 1,205, and seven registers change their
# clock leaf. The bounds leave as many again for the buffers and sizes of the timing and
# limit repairs, and for cells that they move.
[[goal]]
figure = "cells_added"
max = 2300

[[goal]]
figure = "cells_removed"
max = 2400

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 4300
