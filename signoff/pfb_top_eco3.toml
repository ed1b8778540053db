include = "signoff/pfb_top.limits.toml"
design = "build/$eco/design.json"
patience = 3

[vars]
eco = "eco3"

[files]
synth = "build/$eco/synth/pfb_top/pfb_top.v"
def = "build/$eco/route/pfb_top/9_final.def"
gds = "build/$eco/route/pfb_top/pfb_top.gds"

# ECO 3's edits on release 1.3's routed database
[frozen]
start = "build/eco2/route/pfb_top/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO adds and removes logic, so only the top's outline, ports and pins are kept"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the layout is built on the kit's own views, whose via rules the database names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the ECO'd partition, through its views
[[macro]]
name = "pfb_beam"
lef = "build/$eco/route/pfb_beam/pfb_beam.lef"
gds = "build/$eco/route/pfb_beam/pfb_beam.gds"
lib = { slow = "build/$eco/route/pfb_beam/pfb_beam_slow.lib", typical = "build/$eco/route/pfb_beam/pfb_beam_typ.lib", fast = "build/$eco/route/pfb_beam/pfb_beam_fast.lib" }
report = "build/signoff/pfb_beam_$eco/report.json"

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

# ECO 3's findings at the top, each planted in the patched copy with its fix taken out
[[fault]]
name = "eco3_ring_cut"
build = "sh tests/faults/plant_eco3.sh eco3_ring_cut"
fails = "bench:run/test=registers"

[[fault]]
name = "eco3_top_copies"
build = "sh tests/faults/plant_eco3.sh eco3_top_copies"
fails = "bench:run/test=reset_ring"

# the top's functional setup margin of ECO 2's goal
[[goal]]
figure = "setup_slack_ns"
min = 0.40

# ECO 3's size, from its edit script: it creates 329 cells of the new cones and sweeps 423.
# The bounds leave as many again for the buffers and sizes of the timing and limit repairs,
# and for cells that they move.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 3400
