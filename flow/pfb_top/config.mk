TOP_NETLIST ?= $(BUILD)/synth/pfb_top/pfb_top.v
TOP_SDC ?= constraints/pfb_top_func.sdc
export NETLIST = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export PARTITION_MASTER = pfb_beam

# clock tree: at 0.22 ns a leaf cluster took in an output register of a reorder bank 340 um
# from the rest, and its clock slew came to 155 ps at the typical corner, over 150
export CTS_MAX_SLEW = 0.18
PARTITION_LEFS = $(LAYOUT_DIR)/pfb_beam/pfb_beam.lef
PARTITION_LIBS = $(LAYOUT_DIR)/pfb_beam/pfb_beam_slow.lib

# floorplan
FLOORPLAN_SETTINGS = PARTITION_MASTER CORE_MARGIN DIE_ASPECT_RATIO PARTITION_MARGIN WEST_MARGIN MAX_CHANNEL CHANNEL CHANNEL_MOUTH \
  PARTITION_HALO KEEPOUT_SIZE KEEPOUT_LAYERS MACRO_HALO MACRO_PAIR_GAP MIN_BAND_HEIGHT REORDER_PATTERN REORDER_LIFT REORDER_GAP GOLDEN_PATTERN \
  FAULT_COLLECTOR_PATTERNS FAULT_REGIONS FAULT_REGION_SPACING MIN_FAULT_REGION_SPACING FAULT_REGION_UTILIZATION \
  FAULT_REGION_LIFT \
  PINS_WEST PINS_EAST PINS_RING PINS_TEST_IN PINS_TEST_OUT PINS_TEST PIN_SIDES CLOCK_PINS CLOCK_PIN_LAYER PIN_REACH \
  PIN_MIN_DISTANCE IO_PLACER_H IO_PLACER_V
export CORE_MARGIN = 10
export DIE_ASPECT_RATIO = 1.5
export PARTITION_MARGIN = 50
export WEST_MARGIN = 72
export MAX_CHANNEL = 50
export CHANNEL = 50
export CHANNEL_MOUTH = 30
export PARTITION_HALO = 5
export KEEPOUT_SIZE = 200
export KEEPOUT_LAYERS = TopMetal1 TopMetal2
export MACRO_HALO = 20
export MACRO_PAIR_GAP = 10
export MIN_BAND_HEIGHT = 100
export REORDER_PATTERN = *reorder*
export REORDER_LIFT = 120
export REORDER_GAP = 100
export GOLDEN_PATTERN = *golden*
export FAULT_COLLECTOR_PATTERNS = u_collector0[./]* u_collector1[./]* u_collector2[./]*
export FAULT_REGIONS = fault_collector_0 fault_collector_1 fault_collector_2
export FAULT_REGION_SPACING = 60
export MIN_FAULT_REGION_SPACING = 50
export FAULT_REGION_UTILIZATION = 0.5
export FAULT_REGION_LIFT = 200
export PINS_WEST = clk_samp rst_samp_n samp_*
export PINS_EAST = chan_*
export PINS_RING = clk_ring rst_ring_n ring_* fault_irq
export PINS_TEST_IN = scan_en test_mode scan_in*
export PINS_TEST_OUT = scan_out*
export PINS_TEST = $(PINS_TEST_IN) $(PINS_TEST_OUT)
export PIN_SIDES = west: $(PINS_WEST) east: $(PINS_EAST) south: $(PINS_RING) $(PINS_TEST)
export CLOCK_PINS = clk_samp clk_ring
export CLOCK_PIN_LAYER = Metal5 Metal4
export PIN_REACH = 100
export PIN_MIN_DISTANCE = 2
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# scan swap
SCAN_SWAP_SETTINGS =

# power grid
PDN_SETTINGS = PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_TOP_STRAP_WIDTH \
  PDN_TOP_STRAP_PITCH PDN_TOP_STRAP_OFFSET PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH PDN_SRAM_STRAP_OFFSET
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 50.4
export PDN_STRAP_OFFSET = 10
export PDN_TOP_STRAP_WIDTH = 5.0
export PDN_TOP_STRAP_PITCH = 100.8
# a TopMetal2 strap across the end of a partition's or the top's TopMetal1 straps gets no via, so the
# offset is chosen for the partitions' places: 20 left 23 such crossings at partition 3's south edge
export PDN_TOP_STRAP_OFFSET = 10
export PDN_SRAM_STRAP_WIDTH = 2.0
export PDN_SRAM_STRAP_PITCH = 20
export PDN_SRAM_STRAP_OFFSET = 5

# global placement
PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN DENSITY_BIN
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DENSITY_BIN = 50

# scan stitch
SCAN_STITCH_SETTINGS = SCAN_CHAINS SCAN_MAX_LENGTH SCAN_IN_PORT SCAN_OUT_PORT SCAN_ENABLE_PORT SCAN_ROW_BIN SCAN_OUTPUT_GATE
export SCAN_CHAINS = clk_samp:24,25 clk_ring:26,27
export SCAN_MAX_LENGTH = 1000
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_ROW_BIN = 30
export SCAN_OUTPUT_GATE = sg13g2_and2_1

# detailed placement
DETAIL_PLACE_SETTINGS = MAX_FANOUT MAX_DISPLACEMENT SETUP_MARGIN MAX_ROUTING_LAYER
export MAX_FANOUT = 20
export MAX_DISPLACEMENT = 150
export SETUP_MARGIN = 0.1
export MAX_ROUTING_LAYER = Metal5

# abstract: the supply stripes on TopMetal2 end 10.08 um inside the die
export ABSTRACT_EDGE = TopMetal2=10.08

# pictures
export PICTURE_WIDTH = 1000
