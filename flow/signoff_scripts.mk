BUILD ?= build
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4
CHECKS := $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
LEVELS := pfb_beam pfb_top
BLOCK_INSTANCES := u_beam0 u_beam1 u_beam2 u_beam3

# The checks read the netlists and parasitics of the sign-off run. CHECK_PLACED=1 takes the
# placed databases instead, with parasitics estimated from the placement, and timing then
# never passes.
CHECK_PLACED ?= 0
PLACED_STAGE ?= 6_detail_place
ifeq ($(CHECK_PLACED),1)
NETLIST_pfb_beam ?= $(BUILD)/layout/pfb_beam/$(PLACED_STAGE).v
NETLIST_pfb_top ?= $(BUILD)/layout/pfb_top/$(PLACED_STAGE).v
spef_of = $(CHECKS)/flat_timing/estimate/$(1).spef
else
RUN_pfb_beam ?= pfb_beam
RUN_pfb_top ?= pfb_top
NETLIST_pfb_beam ?= $(SIGNOFF_OUT)/$(RUN_pfb_beam)/layout/final.v
NETLIST_pfb_top ?= $(SIGNOFF_OUT)/$(RUN_pfb_top)/layout/final.v
spef_of = $(SIGNOFF_OUT)/$(RUN_$(1))/parasitics/$(CORNER_$(2)).spef
endif
netlist_of = $(NETLIST_$(1))
PLACED_DEF_pfb_beam ?= $(BUILD)/layout/pfb_beam/$(PLACED_STAGE).def
PLACED_DEF_pfb_top ?= $(BUILD)/layout/pfb_top/$(PLACED_STAGE).def
BEAM_LEF ?= $(BUILD)/layout/pfb_beam/pfb_beam.lef

# corners by role, as the kit's Liberty files end
CORNER_slow := slow_1p08V_125C
CORNER_typical := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typical := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_MODELS := $(foreach file,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT)/sg13g2_sram/verilog/$(file).v)
liberty_of = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

.PHONY: own-checks scan-shift flat-timing bench-figures

# every check runs, and the make fails if any of them failed
OWN_CHECKS := cell-budget floorplan-pfb_beam floorplan-pfb_top scan-shift-pfb_beam scan-shift-pfb_top xcheck-rtl xcheck-netlist \
  flat-timing bench-figures
own-checks:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
	    verdict=passed; \
	  else \
	    verdict=FAILED; failed=$$((failed + 1)); tail -15 $(CHECKS)/$$check.log; \
	  fi; \
	  echo "own-checks: $$check $$verdict"; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# floorplan and scan targets of each placed level
.PHONY: floorplan-pfb_beam floorplan-pfb_top
floorplan-pfb_beam floorplan-pfb_top: floorplan-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $*-check

# scan shift through every chain, with cell models written from the kit's Liberty
SCAN_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS := tests/scan/sg13g2_dllrq_1.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)
SCAN_NETLISTS_pfb_beam = $(call netlist_of,pfb_beam)
SCAN_NETLISTS_pfb_top = $(call netlist_of,pfb_top) $(call netlist_of,pfb_beam)
SCAN_TIMEOUT ?= 1800

CHAIN_REPORT_pfb_beam ?= $(BUILD)/layout/pfb_beam/reports/scan_chains.txt
CHAIN_REPORT_pfb_top ?= $(BUILD)/layout/pfb_top/reports/scan_chains.txt

define scan_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$(SCAN_NETLISTS_$(1))
	python3 scripts/scan_shift.py --top $(1) --netlist $$(SCAN_NETLISTS_$(1)) --liberty $$(SCAN_LIBERTY) \
	  --models $$(SCAN_MODELS) --chain-report $$(CHAIN_REPORT_$(1)) \
	  --out $(CHECKS)/scan/$(1) --threads $$(THREADS) --timeout $$(SCAN_TIMEOUT)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level))))
scan-shift: $(addprefix scan-shift-,$(LEVELS))

# four-state reset check, by the simulator's make include
XCHECK_NETLISTS = $(call netlist_of,pfb_beam) $(call netlist_of,pfb_top)
include tools/xcheck.mk

# flat timing of the top with its four partitions, each mode at each corner
# and, in the shift mode, the transitions of the test controls that the scan protocol times
TEST_CONTROLS := scan_en test_mode
FLAT_MODES := func shift capture
FLAT_CORNERS := slow typical fast
FLAT_TIMER ?= $(PNR)
FLAT_TIMEOUT ?= 3600
FLAT_SETUP_MARGIN ?=

define flat_rule
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(call netlist_of,pfb_beam) $(call netlist_of,pfb_top) $(call spef_of,pfb_beam,$(2)) \
  $(call spef_of,pfb_top,$(2))
	@mkdir -p $(CHECKS)/flat_timing
	@FLAT_MODE=$(1) FLAT_CORNER=$(CORNER_$(2)) FLAT_ROLE=$(2) FLAT_ESTIMATE=$(CHECK_PLACED) \
	FLAT_LIBERTY='$(call liberty_of,$(2))' FLAT_NETLISTS='$(call netlist_of,pfb_beam) $(call netlist_of,pfb_top)' \
	FLAT_TOP=pfb_top FLAT_BLOCK_INSTANCES='$(BLOCK_INSTANCES)' FLAT_SDC=constraints/pfb_top_$(1).sdc \
	FLAT_BLOCK_SDC=constraints/pfb_beam_$(1).sdc FLAT_GRADE=constraints/grade.tcl \
	FLAT_TOP_SPEF=$(call spef_of,pfb_top,$(2)) FLAT_BLOCK_SPEF=$(call spef_of,pfb_beam,$(2)) \
	FLAT_CLOCK_REPORT=$(if $(filter func,$(1)),1,0) FLAT_CONTROLS='$(if $(filter shift,$(1)),$(TEST_CONTROLS))' FLAT_REPORT=$(CHECKS)/flat_timing/$(1)_$(2) FLAT_THREADS=$(THREADS) FLAT_SETUP_MARGIN='$(FLAT_SETUP_MARGIN)' \
	  timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E -A20 '^(FLAT TIMING|CLOCK REPORT)' $(CHECKS)/flat_timing/$(1)_$(2).log; \
	  test $$$$status -eq 0 && grep -q '^FLAT TIMING PASS' $(CHECKS)/flat_timing/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
flat-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$run || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# parasitics estimated from a placed database, for CHECK_PLACED=1 alone
ESTIMATE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
ESTIMATE_LEFS_pfb_beam := $(ESTIMATE_LEFS)
ESTIMATE_LEFS_pfb_top := $(ESTIMATE_LEFS) $(BEAM_LEF)

define estimate_rule
$(CHECKS)/flat_timing/estimate/$(1).spef: $$(PLACED_DEF_$(1))
	@mkdir -p $$(@D)
	ESTIMATE_LEFS='$$(ESTIMATE_LEFS_$(1))' ESTIMATE_LIBERTY='$$(call liberty_of,slow)' ESTIMATE_DEF=$$< \
	ESTIMATE_RC_TCL=$$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl ESTIMATE_SPEF=$$@ \
	  $$(FLAT_TIMER) -no_init -exit scripts/estimate_parasitics.tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call estimate_rule,$(level))))

# figures of the testbench's runs against the specification's limits
BENCH_LOGS ?= $(wildcard $(BUILD)/bench/test_*.log)
bench-figures:
	@test -n "$(BENCH_LOGS)" || { echo "no run logs of the testbench in $(BUILD)/bench"; exit 1; }
	python3 scripts/bench_figures.py $(BENCH_LOGS)
