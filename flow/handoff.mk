HANDOFF_DIR ?= $(BUILD)/handoff
RELEASE_RUN ?= runs/029-release-signoff
HANDOFF_RUN ?= $(RELEASE_RUN)
HANDOFF_WORK := $(HANDOFF_DIR)/work
# the sign-off helper skips blocks and macros only where it finds the database, as in openroad
HANDOFF_TOOL ?= openroad -no_init -no_splash -exit
HANDOFF_LEVELS := pfb_beam pfb_top
SIGNOFF_HELPER ?= /opt/signoff/sdc.tcl
# The reference register is the one that sign-off's helper chose, which need not be the
# nearest to the mean: at the top's slow corner it took a clk_ring register 36.7 ps off the
# mean, which this session reads within a picosecond of sign-off's.
HANDOFF_TOLERANCE ?= 0.05
HANDOFF_MODES := func shift capture

# The views are those of the ECO'd levels, from their own sign-off runs; HANDOFF_ECO= takes
# the levels as released.
HANDOFF_ECO ?= eco3
HANDOFF_ROUTE_DIR ?= $(if $(HANDOFF_ECO),$(BUILD)/$(HANDOFF_ECO)/route,$(ROUTE_DIR))
HANDOFF_RUN_pfb_beam ?= pfb_beam$(if $(HANDOFF_ECO),_$(HANDOFF_ECO))
HANDOFF_RUN_pfb_top ?= pfb_top$(if $(HANDOFF_ECO),_$(HANDOFF_ECO))
HANDOFF_CHAINS_pfb_beam ?= $(if $(HANDOFF_ECO),$(HANDOFF_ROUTE_DIR),$(LAYOUT_DIR))/pfb_beam/reports/scan_chains.txt
HANDOFF_CHAINS_pfb_top ?= $(if $(HANDOFF_ECO),$(HANDOFF_ROUTE_DIR),$(LAYOUT_DIR))/pfb_top/reports/scan_chains.txt

# corners by the suffix of the views' Liberty files, with sign-off's role and name
HANDOFF_CORNERS := slow typ fast
HANDOFF_ROLE_slow := slow
HANDOFF_ROLE_typ := typical
HANDOFF_ROLE_fast := fast
handoff_corner = $(CORNER_$(HANDOFF_ROLE_$(1)))

# kit views, and at the top the partition's own
HANDOFF_KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
HANDOFF_LEFS_pfb_beam := $(HANDOFF_KIT_LEFS)
HANDOFF_LEFS_pfb_top := $(HANDOFF_KIT_LEFS) $(HANDOFF_ROUTE_DIR)/pfb_beam/pfb_beam.lef
handoff_liberty = $(call liberty_of,$(HANDOFF_ROLE_$(2))) $(if $(filter pfb_top,$(1)),$(HANDOFF_ROUTE_DIR)/pfb_beam/pfb_beam_$(2).lib)
HANDOFF_GDS_CELLS_pfb_beam := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_GDS_CELLS_pfb_top := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist pfb_beam
# TopMetal1, TopVia2, TopMetal2 and the boundary may cross the keep-out
HANDOFF_KEEPOUT_pfb_top := --def $(HANDOFF_ROUTE_DIR)/pfb_top/9_final.def --keepout-layers 126 133 134 189

# what the release run left, by level
handoff_sources = $(HANDOFF_ROUTE_DIR)/$(1)/9_final.def $(HANDOFF_ROUTE_DIR)/$(1)/$(1).gds $(HANDOFF_ROUTE_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROUTE_DIR)/$(1)/$(1)_$(corner).lib \
    $(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/parasitics/$(call handoff_corner,$(corner)).spef) \
  $(HANDOFF_ROUTE_DIR)/$(1)/reports/9_final.trunks.txt $(HANDOFF_CHAINS_$(1)) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(1),$(mode),$(corner)))) $(GRADE)

# what the hand-off holds, by level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pg.v $(1).trunks.txt $(1).scan_chains.txt \
  grade.tcl $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# The hand-off reads the release run and builds no layout: a view that the run did not leave
# stops it here, by name, before any tool starts.
.PHONY: handoff handoff-sources
handoff: handoff-sources
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)
	python3 scripts/handoff.py manifest --out $(HANDOFF_DIR) --build $(BUILD) --signoff $(BUILD)/signoff \
	  --run '$(HANDOFF_RUN)' --levels $(HANDOFF_LEVELS) --configs $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN_$(level))) \
	  --views $(HANDOFF_VIEWS)

handoff-sources:
	python3 scripts/handoff.py sources --build $(BUILD) \
	  --reports $(foreach level,$(HANDOFF_LEVELS),$(SIGNOFF_OUT)/$(HANDOFF_RUN_$(level))/report.json) \
	  --files $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level)))

# views copied as the run left them
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_level
$(eval $(call handoff_copy,$(1),$(1).lef,$(HANDOFF_ROUTE_DIR)/$(1)/$(1).lef))
$(eval $(call handoff_copy,$(1),$(1).trunks.txt,$(HANDOFF_ROUTE_DIR)/$(1)/reports/9_final.trunks.txt))
$(eval $(call handoff_copy,$(1),$(1).scan_chains.txt,$(HANDOFF_CHAINS_$(1))))
$(eval $(call handoff_copy,$(1),grade.tcl,$(GRADE)))
$(foreach corner,$(HANDOFF_CORNERS),
$(eval $(call handoff_copy,$(1),$(1)_$(corner).lib,$(HANDOFF_ROUTE_DIR)/$(1)/$(1)_$(corner).lib))
$(eval $(call handoff_copy,$(1),$(1)_$(corner).spef,$(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/parasitics/$(call handoff_corner,$(corner)).spef)))

# the GDS is the one that sign-off checked, with the kit's SRAMs and at the top the partition
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_ROUTE_DIR)/$(1)/$(1).gds
	@mkdir -p $$(@D)
	$$(ROUTE_PYTHON) scripts/handoff.py gds $$< --top $(1) --cells $$(HANDOFF_GDS_CELLS_$(1)) $$(HANDOFF_KEEPOUT_$(1))
	cp $$< $$@

# netlists with and without supply pins, from the DEF that sign-off checked
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(HANDOFF_ROUTE_DIR)/$(1)/9_final.def
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LEFS='$$(HANDOFF_LEFS_$(1))' HANDOFF_DEF=$$< HANDOFF_NETLIST=$$(@D)/$(1).v.new \
	HANDOFF_PG_NETLIST=$$(@D)/$(1).pg.v.new $$(HANDOFF_TOOL) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1).netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).netlist.log; rm -f $$(@D)/$(1)*.v.new; exit 1; }
	mv $$(@D)/$(1).v.new $$(@D)/$(1).v
	mv $$(@D)/$(1).pg.v.new $$(@D)/$(1).pg.v

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),$(mode),$(corner)))))
endef

# A mode's constraints at one corner, with the reference registers that sign-off's helper chose
# in the run written in from sign-off's record. A session on the run's netlist and parasitics
# reads the resolved copy alone and holds each reference register to the clock's mean arrival.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(GRADE) $(HANDOFF_DIR)/$(1)/grade.tcl \
  $(HANDOFF_DIR)/$(1)/$(1).v $(call handoff_record,$(1),$(2),$(3)) $(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/parasitics/$(call handoff_corner,$(3)).spef
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff.py sdc --sdc constraints/$(1)_$(2).sdc --sdc-name constraints/$(1)_$(2).sdc \
	  --record $(call handoff_record,$(1),$(2),$(3)) --references $(HANDOFF_WORK)/$(1)_$(2)_$(3).references \
	  --role $(HANDOFF_ROLE_$(3)) --corner $(call handoff_corner,$(3)) --run '$$(HANDOFF_RUN)' -o $$@.new
	HANDOFF_SDC=$$@.new HANDOFF_REFERENCES=$(HANDOFF_WORK)/$(1)_$(2)_$(3).references \
	HANDOFF_CHECK=$(HANDOFF_WORK)/$(1)_$(2)_$(3).check $$(call handoff_session,$(1),$(2),$(3)) \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 || { grep -h 'FAIL\|Error' $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef

handoff_record = $(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/timing/$(2)/$(call handoff_corner,$(3))/sta.tsv
handoff_session = HANDOFF_HELPER=$(SIGNOFF_HELPER) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_TOP=$(1) \
  HANDOFF_MODE=$(2) HANDOFF_ROLE=$(HANDOFF_ROLE_$(3)) HANDOFF_CORNER=$(call handoff_corner,$(3)) \
  HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBERTY='$(call handoff_liberty,$(1),$(3))' \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/parasitics/$(call handoff_corner,$(3)).spef \
  THREADS=$(THREADS) $(HANDOFF_TOOL) scripts/handoff_sdc.tcl

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Tables of the integration notes, measured on the release run. The clock trees are timed
# flat at one corner a session, so each corner's figures are its own.
INTEGRATION_TABLES ?= doc/tables
INTEGRATION_TIMER ?= sta -no_init -no_splash -exit
CLOCK_PORTS := clk_samp {samp_* chan_* fault_irq} clk_ring {ring_*}

define clock_insertion_rule
$(HANDOFF_WORK)/clocks_$(1).txt: $(HANDOFF_DIR)/pfb_beam/pfb_beam.v $(HANDOFF_DIR)/pfb_top/pfb_top.v constraints/pfb_top_func.sdc \
  $(SIGNOFF_OUT)/$(HANDOFF_RUN_pfb_top)/parasitics/$(call handoff_corner,$(1)).spef $(SIGNOFF_OUT)/$(HANDOFF_RUN_pfb_beam)/parasitics/$(call handoff_corner,$(1)).spef \
  scripts/clock_insertion.tcl
	@mkdir -p $$(@D)
	CLOCK_CORNER=$(call handoff_corner,$(1)) CLOCK_ROLE=$(HANDOFF_ROLE_$(1)) CLOCK_TABLE=$$@.new CLOCK_TOP=pfb_top \
	CLOCK_LIBERTY='$(call liberty_of,$(HANDOFF_ROLE_$(1)))' \
	CLOCK_NETLISTS='$(HANDOFF_DIR)/pfb_beam/pfb_beam.v $(HANDOFF_DIR)/pfb_top/pfb_top.v' \
	CLOCK_TOP_SPEF=$(SIGNOFF_OUT)/$(HANDOFF_RUN_pfb_top)/parasitics/$(call handoff_corner,$(1)).spef \
	CLOCK_BLOCK_SPEF=$(SIGNOFF_OUT)/$(HANDOFF_RUN_pfb_beam)/parasitics/$(call handoff_corner,$(1)).spef \
	CLOCK_BLOCK_INSTANCES='$(BLOCK_INSTANCES)' CLOCK_SDC=constraints/pfb_top_func.sdc CLOCK_PORTS='$(CLOCK_PORTS)' \
	CLOCK_THREADS=$(THREADS) $(INTEGRATION_TIMER) scripts/clock_insertion.tcl > $$(@D)/clocks_$(1).log 2>&1 \
	  || { grep -v '^Warning' $$(@D)/clocks_$(1).log | tail -20; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_insertion_rule,$(corner))))

.PHONY: integration-tables
integration-tables: handoff-sources $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).txt)
	@mkdir -p $(INTEGRATION_TABLES)
	python3 scripts/pin_table.py $(HANDOFF_ROUTE_DIR)/pfb_top/9_final.def --run '$(RELEASE_RUN)' -o $(INTEGRATION_TABLES)/pins.rst
	python3 scripts/integration_tables.py --run '$(RELEASE_RUN)' \
	  --clock-tables $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).txt) \
	  --scan-reports $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_CHAINS_$(level))) \
	  --defs $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_ROUTE_DIR)/$(level)/9_final.def) \
	  --reports $(foreach level,$(HANDOFF_LEVELS),$(level)=$(SIGNOFF_OUT)/$(HANDOFF_RUN_$(level))/report.json) \
	  --trunk-reports $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_ROUTE_DIR)/$(level)/reports/9_final.trunks.txt) \
	  --block-instances $(BLOCK_INSTANCES) --out $(INTEGRATION_TABLES)
