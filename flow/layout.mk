BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_PNR ?= $(PNR)
LAYOUT_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LAYOUT_PICTURE_COLORS ?= 32
LAYOUT_STAGES = floorplan scan_swap pdn place scan_stitch detail_place

ifndef LAYOUT_DESIGN

.PHONY: layout-beam layout-top layout-pictures
layout-beam: pfb_beam-detail_place pfb_beam-abstract
layout-top: pfb_top-detail_place
layout-pictures: pfb_beam-pictures pfb_top-pictures

# each design runs in a make of its own, which reads that design's settings
LAYOUT_INPUTS = LAYOUT_PNR LAYOUT_DIR BEAM_NETLIST BEAM_SDC TOP_NETLIST TOP_SDC GRADE_TCL THREADS
define design_target
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) -f flow/layout.mk LAYOUT_DESIGN=$(1) $$(foreach name,$$(LAYOUT_INPUTS),$$(if $$($$(name)),$$(name)='$$($$(name))')) $(2)
endef
$(foreach design,pfb_beam pfb_top,$(foreach target,$(LAYOUT_STAGES) abstract pictures check,\
  $(eval $(call design_target,$(design),$(target)))))

pfb_top-floorplan pfb_top-scan_swap pfb_top-pdn pfb_top-place pfb_top-scan_stitch pfb_top-detail_place: pfb_beam-abstract

else

include flow/$(LAYOUT_DESIGN)/config.mk

RESULTS := $(LAYOUT_DIR)/$(LAYOUT_DESIGN)
LOGS := $(RESULTS)/logs
export RESULTS_DIR := $(RESULTS)
export FLOW_DIR := flow
export DESIGN_NAME := $(LAYOUT_DESIGN)
export THREADS ?= 4
export GRADE_TCL ?=

# kit views
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLACE_SITE = CoreSite
export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SET_RC_TCL = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export TRACKS_TCL = flow/tracks.tcl
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) $(PARTITION_LEFS)
export LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(PARTITION_LIBS)

# a stage reruns when its inputs, its script or its own settings change in content
uppercase = $(shell echo $(1) | tr a-z A-Z)

define write_if_changed
	@mkdir -p $(dir $@)
	@$(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: always
$(RESULTS)/inputs.sum: always
	$(call write_if_changed,md5sum $(NETLIST) $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) $(GRADE_TCL) $(ADDITIONAL_LEFS) $(LIB_FILES))

$(RESULTS)/settings/%.txt: always
	$(call write_if_changed,printf '%s\n' $(foreach name,$($(call uppercase,$*)_SETTINGS),'$(name)=$($(name))'))

$(RESULTS)/%.sum: $(RESULTS)/%.odb
	$(call write_if_changed,md5sum < $(RESULTS)/$*.def)

# a design's own script for a stage, else the one both levels share
stage_script = $(firstword $(wildcard flow/$(LAYOUT_DESIGN)/$(1).tcl) flow/$(1).tcl)
stage_inputs = $(RESULTS)/inputs.sum $(RESULTS)/settings/$(1).txt $(call stage_script,$(1)) flow/common.tcl

define stage_rule
$(RESULTS)/$(2).odb: $(3) $(call stage_inputs,$(1))
	@mkdir -p $(LOGS)
	$(LAYOUT_PNR) -no_init -exit -log $(LOGS)/$(2).log $(call stage_script,$(1))
.PHONY: $(1)
$(1): $(RESULTS)/$(2).sum
endef

$(eval $(call stage_rule,floorplan,1_floorplan,flow/tracks.tcl))
$(eval $(call stage_rule,scan_swap,2_scan_swap,$(RESULTS)/1_floorplan.sum))
$(eval $(call stage_rule,pdn,3_pdn,$(RESULTS)/2_scan_swap.sum))
$(eval $(call stage_rule,place,4_place,$(RESULTS)/3_pdn.sum))
$(eval $(call stage_rule,scan_stitch,5_scan_stitch,$(RESULTS)/4_place.sum))
$(eval $(call stage_rule,detail_place,6_detail_place,$(RESULTS)/5_scan_stitch.sum))

.PHONY: abstract pictures check
abstract: $(RESULTS)/$(LAYOUT_DESIGN).lef
$(RESULTS)/$(LAYOUT_DESIGN).lef: $(RESULTS)/6_detail_place.sum $(call stage_inputs,abstract)
	@mkdir -p $(LOGS)
	$(LAYOUT_PNR) -no_init -exit -log $(LOGS)/abstract.log flow/$(LAYOUT_DESIGN)/abstract.tcl

pictures: $(RESULTS)/6_detail_place.sum flow/pictures.tcl
	@mkdir -p $(LOGS) $(RESULTS)/pictures
	$(LAYOUT_VIEWER) -log $(LOGS)/pictures.log flow/pictures.tcl
	for picture in $(RESULTS)/pictures/*.png; do magick $$picture -colors $(LAYOUT_PICTURE_COLORS) $$picture || exit 1; done

# CHECK_DEF takes a later layout of the level, such as an ECO's, in place of the placed one
CHECK_DEF ?= $(RESULTS)/6_detail_place.def
check: $(RESULTS)/4_place.sum $(RESULTS)/6_detail_place.sum
	python3 scripts/check_floorplan.py --placed $(CHECK_DEF) --first-placement $(RESULTS)/4_place.def \
	  --settings $(foreach stage,$(LAYOUT_STAGES),$(RESULTS)/settings/$(stage).txt) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

endif
