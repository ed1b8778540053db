BUILD ?= build
ROUTE_DIR ?= $(BUILD)/route
LAYOUT_DIR ?= $(BUILD)/layout
ROUTE_PNR ?= $(PNR)
ROUTE_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
ROUTE_PYTHON ?= $(PYTHON_EXE)
ROUTE_STAGES = cts route finish gds views

ifndef ROUTE_DESIGN

.PHONY: route-beam route-top
route-beam: pfb_beam-gds pfb_beam-views
route-top: pfb_top-gds pfb_top-views

# each design runs in a make of its own, which reads that design's settings
ROUTE_INPUTS = ROUTE_PNR ROUTE_VIEWER ROUTE_PYTHON ROUTE_DIR LAYOUT_DIR BEAM_NETLIST BEAM_SDC TOP_NETLIST TOP_SDC \
  GRADE_TCL THREADS
define route_target
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) -f flow/route.mk ROUTE_DESIGN=$(1) $$(foreach name,$$(ROUTE_INPUTS),$$(if $$($$(name)),$$(name)='$$($$(name))')) $(2)
endef
$(foreach design,pfb_beam pfb_top,$(foreach target,$(ROUTE_STAGES) trunks,\
  $(eval $(call route_target,$(design),$(target)))))

pfb_top-cts pfb_top-route pfb_top-finish pfb_top-gds pfb_top-views pfb_top-trunks: pfb_beam-views pfb_beam-gds
# the top's trunk report reads the partition's routed metal, which the top's GDS must hold too
pfb_top-trunks: pfb_top-gds

# the placed checkpoints come from the layout make include, where that is loaded too
ifneq ($(filter %flow/layout.mk,$(MAKEFILE_LIST)),)
$(foreach target,$(ROUTE_STAGES) trunks,pfb_beam-$(target)): pfb_beam-detail_place
$(foreach target,$(ROUTE_STAGES) trunks,pfb_top-$(target)): pfb_top-detail_place
endif

else

include flow/$(ROUTE_DESIGN)/config.mk

.DELETE_ON_ERROR:

RESULTS := $(ROUTE_DIR)/$(ROUTE_DESIGN)
PLACED := $(LAYOUT_DIR)/$(ROUTE_DESIGN)
LOGS := $(RESULTS)/logs
export RESULTS_DIR := $(RESULTS)
export FLOW_DIR := flow
export DESIGN_NAME := $(ROUTE_DESIGN)
export THREADS ?= 4

# kit views, and the routed partition's own views at the top
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PARTITIONS := $(if $(PARTITION_MASTER),$(ROUTE_DIR)/$(PARTITION_MASTER)/$(PARTITION_MASTER))
export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) \
  $(addsuffix .lef,$(PARTITIONS))
export SET_RC_TCL = $(PLATFORM)/setRC.tcl
export RCX_RULES = $(PLATFORM)/rcx_patterns.rules
export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(addsuffix _slow.lib,$(PARTITIONS))
export TYP_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) $(addsuffix _typ.lib,$(PARTITIONS))
export FAST_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib) $(addsuffix _fast.lib,$(PARTITIONS))
GDS_FILES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds) $(addsuffix .gds,$(PARTITIONS))
export ROUTER_SETTINGS_TCL = tools/router_settings.tcl
export CORNERS = slow fast
export MODE_SDC_FILES = func $(SDC_FILE) shift $(subst _func.sdc,_shift.sdc,$(SDC_FILE)) \
  capture $(subst _func.sdc,_capture.sdc,$(SDC_FILE))
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* \
  sg13g2_decap_*
export CLOCK_CELLS = sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*
export TEST_CONTROL_PORTS = scan_en test_mode

# clock tree
CTS_SETTINGS = PORT_BUFFER CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW CTS_ROOT_BUFFER CTS_BUFFERS CTS_SETUP_MARGIN HOLD_MARGIN \
  SRAM_HOLD_MARGIN MAX_DISPLACEMENT TRUNK_RULE TRUNK_WIDTH TRUNK_SPACING TRUNK_MIN_LAYER TRUNK_MAX_LAYER
export PORT_BUFFER = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW ?= 0.22
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_SETUP_MARGIN = 0.1
export HOLD_MARGIN = 0.05
export SRAM_HOLD_MARGIN = 0.1
export MAX_DISPLACEMENT = 100
export TRUNK_RULE = clock_trunk
export TRUNK_WIDTH = Metal4:Metal5 *2
export TRUNK_SPACING = Metal4:Metal5 *2
export TRUNK_MIN_LAYER = Metal4
export TRUNK_MAX_LAYER = Metal5

# global and detailed routing
ROUTE_SETTINGS = $(CTS_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS TRUNK_PADDING TRUNK_STUB \
  EDGE_DIODES DIODE_CELL DIODE_PIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ANTENNA_MARGIN
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ifdef PARTITION_MASTER
# The top's cells stand far apart and its channels carry the partitions' pins, so less
# capacity is held back there. At 0.3 on Metal3 the global route left one or two gcell
# edges in the corridor above the channel mouths one track over, all with free tracks.
export ROUTING_ADJUSTMENTS = Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1
endif
export TRUNK_PADDING = 4
export TRUNK_STUB = 0.96
export EDGE_DIODES = $(if $(PARTITION_MASTER),0,1)
export DIODE_CELL = sg13g2_antennanp
export DIODE_PIN = A
export ROUTE_SETUP_MARGIN = 0.05
# sign-off's slow corner takes 1.12 times the extracted capacitance, which the flow's
# nominal extraction leaves out: at 10 a buffer on a 575 um net read 0.907 ns at sign-off
export ROUTE_SLEW_MARGIN = 20
export ANTENNA_MARGIN = 10

# fill and final views
FINISH_SETTINGS = FILL_CELLS
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PICTURE_WIDTH = 1000
VIEWS_SETTINGS =
GDS_SETTINGS =

# a stage reruns when its inputs, its script or its own settings change in content
uppercase = $(shell echo $(1) | tr a-z A-Z)

define write_if_changed
	@mkdir -p $(dir $@)
	@$(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
$(RESULTS)/inputs.sum: always
	$(call write_if_changed,md5sum $(wordlist 2,2,$(MODE_SDC_FILES)) $(wordlist 4,4,$(MODE_SDC_FILES)) $(wordlist 6,6,$(MODE_SDC_FILES)) $(wildcard $(dir $(SDC_FILE))*.tcl) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) \
	  $(TYP_LIB_FILES) $(FAST_LIB_FILES) $(ROUTER_SETTINGS_TCL))

$(RESULTS)/settings/%.txt: always
	$(call write_if_changed,printf '%s\n' $(foreach name,$($(call uppercase,$*)_SETTINGS),'$(name)=$($(name))'))

$(RESULTS)/%.sum: $(RESULTS)/%.odb
	$(call write_if_changed,md5sum < $(RESULTS)/$*.def)

stage_inputs = $(RESULTS)/inputs.sum $(RESULTS)/settings/$(1).txt flow/$(1).tcl flow/route_common.tcl flow/common.tcl \
  flow/trunk_pins.tcl flow/trunk_eco.tcl

# stage, checkpoint it writes, checkpoint it reads
define stage_rule
$(RESULTS)/$(2).odb: $(3).sum $(call stage_inputs,$(1))
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(3).odb $(ROUTE_PNR) -no_init -exit -log $(LOGS)/$(2).log flow/$(1).tcl
.PHONY: $(1)
$(1): $(RESULTS)/$(2).odb
endef

$(eval $(call stage_rule,cts,7_cts,$(PLACED)/6_detail_place))
$(eval $(call stage_rule,route,8_route,$(RESULTS)/7_cts))
ifdef ECO_START
# An ECO's database comes from its edits on a routed database, in place of the finish
# stage, and every later target takes it as it would the finished one.
ECO_SETTINGS = MAX_DISPLACEMENT ECO_SETUP_MARGIN HOLD_MARGIN ROUTE_SLEW_MARGIN ANTENNA_MARGIN FILL_CELLS ECO_PREFIX \
  $(if $(ECO_CAP_SCALE),ECO_CAP_SCALE) $(if $(ECO_PLACED_MARGIN),ECO_PLACED_MARGIN) $(if $(ECO_LIMITS_LAST),ECO_LIMITS_LAST) \
  $(if $(ECO_TRUNK_FENCES),ECO_TRUNK_FENCES) $(if $(ECO_FAR_SINKS),ECO_FAR_SINKS)
export ECO_PREFIX ECO_CAP_SCALE ECO_PLACED_MARGIN ECO_LIMITS_LAST ECO_TRUNK_FENCES ECO_FAR_SINKS
# The released levels meet setup by half a nanosecond or more, so on extracted wires this
# margin reaches only the ECO's new paths, and leaves them room for sign-off's slow
# corner, which takes more capacitance than the flow's extraction.
export ECO_SETUP_MARGIN = 0.3
$(RESULTS)/9_final.odb: $(ECO_START).sum $(ECO_SCRIPT) $(call stage_inputs,eco) flow/trunk_eco.tcl
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(ECO_START).odb ECO_SCRIPT=$(ECO_SCRIPT) ECO_START_CHAINS=$(PLACED)/reports/scan_chains.txt \
	  $(ROUTE_PNR) -no_init -exit -log $(LOGS)/9_final.log flow/eco.tcl
else
$(eval $(call stage_rule,finish,9_final,$(RESULTS)/8_route))
endif

finish: $(RESULTS)/pictures/routed.png
$(RESULTS)/pictures/routed.png: $(RESULTS)/9_final.sum flow/route_pictures.tcl
	$(ROUTE_VIEWER) -log $(LOGS)/pictures.log flow/route_pictures.tcl

.PHONY: trunks gds views
# the report stays for reading when the check fails
trunks: $(RESULTS)/reports/9_final.trunks.passed
PARTITION_DEFS = $(foreach partition,$(PARTITION_MASTER),$(ROUTE_DIR)/$(partition)/9_final.def)
$(RESULTS)/reports/9_final.trunks.passed: $(RESULTS)/9_final.sum scripts/trunk_report.py $(PARTITION_DEFS)
	python3 scripts/trunk_report.py $(RESULTS)/9_final.def $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	  $(addprefix --partition ,$(PARTITION_MASTER)) $(addprefix --partition-def ,$(PARTITION_DEFS)) \
	  > $(RESULTS)/reports/9_final.trunks.txt || { tail -1 $(RESULTS)/reports/9_final.trunks.txt; exit 1; }
	@tail -1 $(RESULTS)/reports/9_final.trunks.txt
	@touch $@

gds: $(RESULTS)/$(ROUTE_DESIGN).gds
$(RESULTS)/$(ROUTE_DESIGN).gds: $(RESULTS)/9_final.sum scripts/gds_merge.py $(GDS_FILES)
	$(ROUTE_PYTHON) scripts/gds_merge.py $(RESULTS)/9_final.def --top $(ROUTE_DESIGN) --tech $(PLATFORM)/sg13g2.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  -o $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# Each corner's view comes from a session of its own, timed by constraints without the
# driving cells, which the model would count into every arc. scan_en is left free, so
# that the model holds the scan paths for the top's shift timing. test_mode stays at 0:
# with it free the reset pins' arcs took the test-mode bypass to every clear (6.7 ns at
# the slow corner), which the top's functional reset bound of 6 ns does not allow for.
# Flat timing covers the bypass in shift and capture.
VIEW_CORNERS = slow typ fast
views: $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(ROUTE_DESIGN)_$(corner).lib)
SDC_SCRIPTS = $(wildcard $(dir $(SDC_FILE))*.tcl)
$(RESULTS)/views/$(notdir $(SDC_FILE)): $(SDC_FILE) $(SDC_SCRIPTS)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e 's/^set_case_analysis 0 \[get_ports {scan_en test_mode}\]$$/set_case_analysis 0 [get_ports test_mode]/' \
	  $(SDC_FILE) > $@
	@grep -qx 'set_case_analysis 0 \[get_ports test_mode\]' $@ || { echo "$@: test_mode is not held at 0"; rm -f $@; exit 1; }
	cp $(SDC_SCRIPTS) $(@D)/

# capacitance of each view's corner against the kit's nominal extraction, as sign-off's
# maximum and minimum extraction takes it
export EXTRACTION_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88
VIEWS_SETTINGS = ABSTRACT_EDGE EXTRACTION_CAP_SCALE
$(RESULTS)/$(ROUTE_DESIGN)_%.lib: $(RESULTS)/9_final.sum $(RESULTS)/views/$(notdir $(SDC_FILE)) $(call stage_inputs,views) \
  scripts/abstract_windows.py
	@mkdir -p $(LOGS)
	STAGE_INPUT=$(RESULTS)/9_final.odb VIEW_CORNER=$* VIEW_SDC=$(RESULTS)/views/$(notdir $(SDC_FILE)) CORNERS='$(VIEW_CORNERS)' \
	  $(ROUTE_PNR) -no_init -exit -log $(LOGS)/views_$*.log flow/views.tcl

endif
