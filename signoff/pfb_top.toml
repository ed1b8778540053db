include = "signoff/pfb_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pfb_top/pfb_top.v"
def = "build/route/pfb_top/9_final.def"
gds = "build/route/pfb_top/pfb_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the layout is built on the kit's own views, whose via rules the database names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "pfb_beam"
lef = "build/route/pfb_beam/pfb_beam.lef"
gds = "build/route/pfb_beam/pfb_beam.gds"
lib = { slow = "build/route/pfb_beam/pfb_beam_slow.lib", typical = "build/route/pfb_beam/pfb_beam_typ.lib", fast = "build/route/pfb_beam/pfb_beam_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfb_top_capture.sdc"]

# in scan shift and capture the functional ports keep their functional budgets
[[timing.port]]
name = "samp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "chan_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "fault_irq"
modes = ["shift", "capture"]
output_ns = [0.0, 3.3]

# scan chains, which the specification gives no budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# resets
[[crossing]]
scheme = "other"
from = ["rst_samp_n", "rst_ring_n"]
to = ["u_beam*.rst_samp_n", "u_beam*.rst_ring_n"]
modes = ["func"]
reason = "each partition releases its resets through reset synchronizers of its own, which the partition's crossings check holds"

[[crossing]]
scheme = "reset"
from = ["rst_samp_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously, released by a two-flop reset synchronizer in each clock domain of each level"

[[crossing]]
scheme = "other"
from = ["rst_samp_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets high through scan shift and capture"

# coefficient crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_beam*/coef_ack"]
reason = "coef_ack toggles of the partitions, synchronized into clk_ring by the scrubber"

# fault registers
[[crossing]]
scheme = "synchroniser"
from = ["u_config_transfer/request*", "u_config_transfer/acknowledge*", "u_status_transfer/request*",
        "u_status_transfer/acknowledge*"]
reason = "request and acknowledge toggles of the fault mask and fault status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_config_transfer/hold*", "u_status_transfer/hold*"]
reason = "fault mask and status words, held from the request toggle to the acknowledge and loaded only after the synchronized toggle"

# loaded beams
[[crossing]]
scheme = "synchroniser"
from = ["u_scrubber/loaded*"]
reason = "loaded flag of each beam, a level that changes once a pass has written all 256 words; the muting rule reads each beam alone"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low, and the layout gates each scan_out with scan_en, so it reads 0 in the functional mode"

# design review findings, each brought back in a copy of the project
[[fault]]
name = "distributor_rotation"
patch = "tests/faults/distributor_rotation.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "scrubber_partition_reset"
patch = "tests/faults/scrubber_partition_reset.patch"
fails = "bench:run/test=handshake"

[[fault]]
name = "bank_switch_mid_pass"
patch = "tests/faults/bank_switch_mid_pass.patch"
fails = "bench:run/test=bank_switch"

[[fault]]
name = "tag_error_resync"
patch = "tests/faults/tag_error_resync.patch"
fails = "bench:run/test=input_faults"

[[fault]]
name = "reset_sync_async"
patch = "tests/faults/reset_sync_async.patch"
command = "make unit-rtl-sram_pins"
says = "write port pins change"

[[fault]]
name = "partition_view_late"
patch = "tests/faults/partition_view_late.patch"
command = "make unit-rtl-reset_view"
says = "accepted with no matching write"

[[fault]]
name = "top_ring_pins_channel"
patch = "tests/faults/top_ring_pins_channel.patch"
command = "make synth pfb_top-detail_place pfb_top-check"
says = "faces a channel between partitions"
# the copy of a large project leaves out built files over 1 MB, and this command reads the
# partition's netlist and placed stages, and the top's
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
  "build/layout/pfb_top/1_floorplan.odb",
  "build/layout/pfb_top/1_floorplan.def",
  "build/layout/pfb_top/2_scan_swap.odb",
  "build/layout/pfb_top/2_scan_swap.def",
  "build/layout/pfb_top/3_pdn.odb",
  "build/layout/pfb_top/3_pdn.def",
  "build/layout/pfb_top/4_place.odb",
  "build/layout/pfb_top/4_place.def",
  "build/layout/pfb_top/5_scan_stitch.odb",
  "build/layout/pfb_top/5_scan_stitch.def",
  "build/layout/pfb_top/6_detail_place.odb",
  "build/layout/pfb_top/6_detail_place.def",
]
