BEAM_NETLIST ?= $(BUILD)/synth/pfb_beam/pfb_beam.v
BEAM_SDC ?= constraints/pfb_beam_func.sdc
export NETLIST = $(BEAM_NETLIST)
export SDC_FILE = $(BEAM_SDC)
export SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist

# floorplan
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN SRAM_COLUMN MACRO_HALO_WEST MACRO_HALO_PIN \
  MACRO_PAIR_GAP BAND_UNITS MIN_BAND_HEIGHT MIN_LOGIC_COLUMN PINS_WEST PINS_NORTH PIN_SIDES PIN_WEST_SPAN \
  PIN_NORTH_SPAN PIN_CORNER_AVOIDANCE CLOCK_PINS CLOCK_PIN_LAYER CLOCK_PIN_PLACES PIN_MIN_DISTANCE IO_PLACER_H \
  IO_PLACER_V FROZEN_CORE
export CORE_UTILIZATION = 52
# core of the outline frozen at the first release, 1,210.08 x 1,213.38 um with its margins
export FROZEN_CORE = 1189.92 1190.70
export CORE_ASPECT_RATIO = 1.0
export CORE_MARGIN = 10.08
export SRAM_COLUMN = *frame_memory* R0 *delay_line*lane1* MX *coef_store* R0 *delay_line*lane0* MX
export MACRO_HALO_WEST = 20
export MACRO_HALO_PIN = 20
export MACRO_PAIR_GAP = 10
export BAND_UNITS = {u_fft/u_engine/u_frame_memory/* u_fft/u_engine/u_butterfly/* u_fft/u_engine/u_skid/* \
  u_filter/u_delay_line/u_lane1/* u_filter/u_lane1/*} \
  {u_filter/u_coef_store/* u_filter/u_delay_line/u_lane0/* u_filter/u_lane0/*}
export MIN_BAND_HEIGHT = 100
export MIN_LOGIC_COLUMN = 150
export PINS_WEST = in_data* in_valid in_first rst_samp_n clk_samp out_data* out_channel* out_valid chk_valid chk_fail* \
  coef_ack coef_req coef_addr* coef_data* clk_ring
export PINS_NORTH = rst_ring_n ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*
export PIN_SIDES = west: $(PINS_WEST) north: $(PINS_NORTH)
export PIN_WEST_SPAN = 200
export PIN_NORTH_SPAN = 80
export PIN_CORNER_AVOIDANCE = 20
export CLOCK_PINS = clk_samp clk_ring
export CLOCK_PIN_LAYER = Metal5
export CLOCK_PIN_PLACES = 0.25 0.98
export PIN_MIN_DISTANCE = 4
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# scan swap
SCAN_SWAP_SETTINGS =

# power grid
PDN_SETTINGS = PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH \
  PDN_SRAM_STRAP_OFFSET
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 50.4
export PDN_STRAP_OFFSET = 10
export PDN_SRAM_STRAP_WIDTH = 2.0
export PDN_SRAM_STRAP_PITCH = 20
export PDN_SRAM_STRAP_OFFSET = 5

# global placement
PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN DENSITY_BIN
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DENSITY_BIN = 50

# scan stitch
SCAN_STITCH_SETTINGS = SCAN_CHAINS SCAN_MAX_LENGTH SCAN_IN_PORT SCAN_OUT_PORT SCAN_ENABLE_PORT SCAN_ROW_BIN
export SCAN_CHAINS = clk_samp:0,1,2,3,4 clk_ring:5
export SCAN_MAX_LENGTH = 1000
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_ROW_BIN = 30

# detailed placement
DETAIL_PLACE_SETTINGS = MAX_FANOUT MAX_DISPLACEMENT SETUP_MARGIN MAX_ROUTING_LAYER
export MAX_FANOUT = 20
export MAX_DISPLACEMENT = 100
export SETUP_MARGIN = 0.1
export MAX_ROUTING_LAYER = Metal5

# abstract
ABSTRACT_SETTINGS =

# pictures
export PICTURE_WIDTH = 800
