include = "signoff/pfb_beam.limits.toml"
design = "designs/pfb_beam.json"
patience = 2

[files]
synth = "build/synth/pfb_beam/pfb_beam.v"
def = "build/route/pfb_beam/9_final.def"
gds = "build/route/pfb_beam/pfb_beam.gds"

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

# design review findings, each brought back in a copy of the project
[[fault]]
name = "skid_buffer_depth"
patch = "tests/faults/skid_buffer_depth.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "branch_output_limit"
patch = "tests/faults/branch_output_limit.patch"
fails = "bench:run/test=full_scale"

[[fault]]
name = "coef_ring_reset"
patch = "tests/faults/coef_ring_reset.patch"
command = "make unit-rtl-coef_crossing"
says = "2 writes, the last of"

[[fault]]
name = "checksum_weights_m1"
patch = "tests/faults/checksum_weights_m1.patch"
command = "make unit-rtl-checksum_faults"
says = "tb_checksum_faults: 2 errors"

[[fault]]
name = "band_units_crowded"
patch = "tests/faults/band_units_crowded.patch"
command = "make synth-beam pfb_beam-floorplan"
says = "band of"
needs = [
  "build/synth/pfb_beam/pfb_beam.v",
  "build/layout/pfb_beam/1_floorplan.odb",
  "build/layout/pfb_beam/1_floorplan.def",
]

[[fault]]
name = "checksum_own_multiplier"
patch = "tests/faults/checksum_own_multiplier.patch"
command = "make cell-budget-pfb_beam"
says = "cell budget FAIL"

[[fault]]
name = "partition_pins_west"
patch = "tests/faults/partition_pins_west.patch"
command = "make synth-beam pfb_beam-check"
says = "on west, wanted north"
needs = [
  "build/synth/pfb_beam/pfb_beam.v",
  "build/layout/pfb_beam/1_floorplan.odb",
  "build/layout/pfb_beam/1_floorplan.def",
  "build/layout/pfb_beam/2_scan_swap.odb",
  "build/layout/pfb_beam/2_scan_swap.def",
  "build/layout/pfb_beam/3_pdn.odb",
  "build/layout/pfb_beam/3_pdn.def",
  "build/layout/pfb_beam/4_place.odb",
  "build/layout/pfb_beam/4_place.def",
  "build/layout/pfb_beam/5_scan_stitch.odb",
  "build/layout/pfb_beam/5_scan_stitch.def",
  "build/layout/pfb_beam/6_detail_place.odb",
  "build/layout/pfb_beam/6_detail_place.def",
]
