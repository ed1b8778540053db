# ECO 3, release 1.4: the patches in eco/eco3 are applied after ECO 1's and ECO 2's to a copy of
# the frozen sources, the copy is synthesized, and each level's edits are made on ECO 2's
# routed database.
ECO3 := eco3
ECO3_DIR := $(BUILD)/$(ECO3)
ECO3_SRC := $(ECO3_DIR)/src
ECO3_RTL_PATCHES := $(wildcard eco/eco3/rtl.patch)
ECO3_OWN_PATCHES := $(ECO3_RTL_PATCHES) $(wildcard eco/eco3/bench.patch eco/eco3/unit.patch)
ECO3_PATCHES := $(ECO2_PATCHES) $(ECO3_OWN_PATCHES)

.PHONY: eco3-src eco3-synth eco3-route-beam eco3-route-top eco3-trunks eco3-unit-rtl eco3-bench eco3-on-release \
  eco3-own-checks eco3-pictures eco3-triplicate
eco3-src: $(ECO3_SRC)/applied

$(ECO3_DIR)/src.sha256: always
	$(call content_stamp,$(ECO3_PATCHES) $(sort $(shell find $(ECO_SOURCES) -type f -not -path "*__pycache__*")) scripts/eco_design.py,$(ECO3_PATCHES))

$(ECO3_SRC)/applied: $(ECO3_DIR)/src.sha256
	@test -n "$(ECO3_OWN_PATCHES)" || { echo "no ECO 3 patch in eco/eco3"; exit 1; }
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SOURCES) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  log=$(ECO3_DIR)/$$(echo $$patch | tr / _).log; \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch > $$log 2>&1 || { cat $$log; exit 1; }; \
	  ! grep -E 'offset|fuzz' $$log || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	python3 scripts/eco_design.py --src $(ECO3_SRC) --out $(ECO3_DIR)
	@touch $@

# synthesis of the patched copy, at the ECO's thread count
ECO3_LEVEL_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3_DIR) THREADS=$(ECO_THREADS) \
  pfb_beam_FILES='$(addprefix $(ECO3_SRC)/,$(pfb_beam_FILES))' pfb_top_FILES='$(addprefix $(ECO3_SRC)/,$(pfb_top_FILES))'
eco3-synth: $(if $(ECO_SRC_READY),,eco3-src)
	$(ECO3_LEVEL_MAKE) synth-beam synth-top

# Each level's edits on ECO 2's routed database, with the leaf rule of ECO 2. At the top the
# patch moves one reset connection of pfb_top itself, which random vectors tell apart since
# the new reset reads other leaves, so pfb_top does not count as a changed module there:
# with it, every cone through the top's own glue was rebuilt, 711 endpoints with the
# collector copies' interrupts among them, and the copies' cones crowded their fences. As in
# ECO 2, none of the copies' new nets stands in for a routed one, which could be another copy's.
ECO3_CHANGED_MODULES := $(sort $(shell cat $(ECO3_RTL_PATCHES) /dev/null | sed -n 's|^+++ b/rtl/.*/\([a-z0-9_]*\)\.sv.*|\1|p'))
ECO3_CHANGED_MODULES_pfb_beam := $(ECO3_CHANGED_MODULES)
ECO3_CHANGED_MODULES_pfb_top := $(filter-out pfb_top,$(ECO3_CHANGED_MODULES))
ECO3_LIBS_pfb_beam := $(STDCELL_SLOW) $(SRAM_2P_SLOW)
ECO3_LIBS_pfb_top := $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) $(ECO3_DIR)/route/pfb_beam/pfb_beam_slow.lib
ECO3_OPTIONS_pfb_beam :=
ECO3_OPTIONS_pfb_top := --no-reuse 'u_collector[0-2]/.*' --copies $(ECO2_COPIES) --least-distance $(ECO2_LEAST_DISTANCE)

define eco3_patch_rule
$(ECO3_DIR)/patch/$(1)/edits.tcl: eco3-synth $(ECO2_DIR)/route/$(1)/9_final.v $(ECO2_DIR)/route/$(1)/9_final.def \
  scripts/eco_patch.py
	@mkdir -p $$(@D)
	$$(call flat_json,$(ECO2_DIR)/synth/$(1)/$(1).v,$$(ECO3_LIBS_$(1)),$(1),$$(@D)/old.json)
	$$(call flat_json,$(ECO3_DIR)/synth/$(1)/$(1).v,$$(ECO3_LIBS_$(1)),$(1),$$(@D)/new.json)
	$$(call flat_json,$(ECO2_DIR)/route/$(1)/9_final.v,$$(ECO3_LIBS_$(1)),$(1),$$(@D)/routed.json)
	python3 scripts/eco_patch.py --top $(1) --old $$(@D)/old.json --new $$(@D)/new.json --routed $$(@D)/routed.json \
	  --def $(ECO2_DIR)/route/$(1)/9_final.def --liberty $$(ECO3_LIBS_$(1)) --prefix $(ECO3) \
	  --changed-modules $$(ECO3_CHANGED_MODULES_$(1)) --leaf-rule $$(ECO3_OPTIONS_$(1)) --script $$@.new --report $$(@D)/patch.json
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco3_patch_rule,pfb_beam))
$(eval $(call eco3_patch_rule,pfb_top))

# The stage times and repairs as ECO 2's does, with the partition's ECO 3 views at the top.
# In the partition two registers hang 345 and 465 um from the buffer of their clock leaf,
# whose pins the first ECO 3 route left 2 ps over sign-off's typical clock slew limit, so
# there registers farther than 300 um from their leaf buffer move to a near leaf.
ECO3_FAR_SINKS_pfb_beam := 300
ECO3_FAR_SINKS_pfb_top :=
eco3_libs = $(ECO2_PLATFORM_LIB)/sg13g2_stdcell_$(2).lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(3).lib \
  $(if $(filter pfb_top,$(1)),$(ECO2_PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(3).lib \
    $(ECO3_DIR)/route/pfb_beam/pfb_beam_$(4).lib)
ECO3_ROUTE = $(MAKE) --no-print-directory -f flow/route.mk \
  $(foreach name,$(filter-out ROUTE_DIR,$(ROUTE_INPUTS)),$(if $($(name)),$(name)='$($(name))')) \
  ROUTE_PNR='$(PNR)' ROUTE_DIR=$(ECO3_DIR)/route ECO_PREFIX=$(ECO3) THREADS=$(ECO_THREADS) ROUTE_DESIGN=$(1) \
  SLOW_LIB_FILES='$(call eco3_libs,$(1),slow_1p08V_125C,slow_1p08V_125C,slow)' \
  TYP_LIB_FILES='$(call eco3_libs,$(1),typ_1p20V_25C,typ_1p20V_25C,typ)' \
  FAST_LIB_FILES='$(call eco3_libs,$(1),fast_1p32V_m40C,fast_1p32V_m55C,fast)' \
  ECO_CAP_SCALE='slow 1.12 fast 0.88' ECO_PLACED_MARGIN=$(ECO2_PLACED_MARGIN_$(1)) ECO_SETUP_MARGIN=$(ECO2_MARGIN_$(1)) \
  ECO_LIMITS_LAST=$(ECO2_LIMITS_LAST_$(1)) ECO_TRUNK_FENCES=$(ECO2_TRUNK_FENCES_$(1)) \
  ECO_FAR_SINKS=$(ECO3_FAR_SINKS_$(1)) \
  ECO_START=$(ECO2_DIR)/route/$(1)/9_final ECO_SCRIPT=$(ECO3_DIR)/patch/$(1)/edits.tcl

eco3-route-beam: eco2-route-beam
	$(MAKE) --no-print-directory $(ECO3_DIR)/patch/pfb_beam/edits.tcl
	$(call ECO3_ROUTE,pfb_beam) gds views
	$(MAKE) --no-print-directory $(BUILD)/equivalence/pfb_beam_$(ECO3)_routed/passed

eco3-route-top: eco3-route-beam eco2-route-top
	$(MAKE) --no-print-directory $(ECO3_DIR)/patch/pfb_top/edits.tcl
	$(call ECO3_ROUTE,pfb_top) gds views
	$(MAKE) --no-print-directory $(BUILD)/equivalence/pfb_top_$(ECO3)_routed/passed

$(eval $(call netlist_equivalence_rule,pfb_beam,pfb_beam_$(ECO3)_routed,$(ECO3_DIR)/synth/pfb_beam/pfb_beam.v,$(ECO3_DIR)/route/pfb_beam/9_final.v))
$(eval $(call netlist_equivalence_rule,pfb_top,pfb_top_$(ECO3)_routed,$(ECO3_DIR)/synth/pfb_top/pfb_top.v,$(ECO3_DIR)/route/pfb_top/9_final.v,$(ECO3_DIR)/route/pfb_beam/pfb_beam_slow.lib))

eco3-trunks:
	@status=0; \
	$(call ECO3_ROUTE,pfb_beam) trunks || status=1; \
	$(call ECO3_ROUTE,pfb_top) trunks || status=1; \
	exit $$status

# the collector's copies in the routed top, as after ECO 2
eco3-triplicate:
	@mkdir -p $(ECO3_DIR)/checks
	python3 scripts/triplicate_check.py --liberty $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) \
	  $(ECO3_DIR)/route/pfb_beam/pfb_beam_slow.lib --lef $(SYNTH_LEFS) $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ECO3_DIR)/route/pfb_beam/pfb_beam.lef \
	  --min-distance $(ECO2_LEAST_DISTANCE) --netlist $(ECO3_DIR)/route/pfb_top/9_final.v \
	  --def $(ECO3_DIR)/route/pfb_top/9_final.def --table $(ECO3_DIR)/checks/triplicate.tsv \
	  --report $(ECO3_DIR)/checks/triplicate.txt

# unit testbenches and the system testbench of the patched copy
eco3-unit-rtl: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO3_DIR)/unit \
	  SIMULATOR=$(SIMULATOR) unit-rtl

eco3-unit-%: $(if $(ECO_SRC_READY),,eco3-src)
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO3_DIR)/unit \
	  SIMULATOR=$(SIMULATOR) unit-rtl-$*

eco3-bench: eco3-src
	python3 scripts/run_bench.py --design $(ECO3_DIR)/design.json --files $(ECO3_DIR)/files.f --out $(ECO3_DIR)/bench

# The ECO's new tests on release 1.3's RTL: each must fail there.
ECO3_RELEASE_SRC := $(ECO3_DIR)/release_src
ECO3_TEST_PATCHES := $(ECO2_PATCHES) $(filter-out $(ECO3_RTL_PATCHES),$(ECO3_OWN_PATCHES))
ECO3_FINDING_UNITS ?= beam_ring
ECO3_FINDING_RUNS ?= test=registers test=reset_ring test=input_faults
eco3-on-release:
	rm -rf $(ECO3_RELEASE_SRC) && mkdir -p $(ECO3_RELEASE_SRC)
	cp -r $(ECO_SOURCES) $(ECO3_RELEASE_SRC)/
	for patch in $(ECO3_TEST_PATCHES); do patch -p1 -F0 -N -s -d $(ECO3_RELEASE_SRC) < $$patch || exit 1; done
	mkdir -p $(ECO3_DIR)/release_design
	python3 scripts/eco_design.py --src $(ECO3_RELEASE_SRC) --out $(ECO3_DIR)/release_design
	@status=0; \
	for unit in $(ECO3_FINDING_UNITS); do \
	  if $(MAKE) --no-print-directory -C $(ECO3_RELEASE_SRC) -f $(CURDIR)/tools/unit.mk \
	      BUILD=$(CURDIR)/$(ECO3_DIR)/release_unit SIMULATOR=$(SIMULATOR) unit-rtl-$$unit \
	      > $(ECO3_DIR)/release_unit_$$unit.log 2>&1; then \
	    echo "release 1.3: unit $$unit passed, where it must fail"; status=1; \
	  else \
	    echo "release 1.3: unit $$unit failed, as it must"; grep -E '^(ERROR|error)' $(ECO3_DIR)/release_unit_$$unit.log | head -3; \
	  fi; \
	done; \
	python3 scripts/run_bench.py --design $(ECO3_DIR)/release_design/design.json --files $(ECO3_DIR)/release_design/files.f \
	  --out $(ECO3_DIR)/release_bench --only $(ECO3_FINDING_RUNS) > $(ECO3_DIR)/release_bench.log 2>&1; \
	for run in $(ECO3_FINDING_RUNS); do \
	  if grep -q "^PASS $$run " $(ECO3_DIR)/release_bench.log; then \
	    echo "release 1.3: bench $$run passed, where it must fail"; status=1; \
	  elif grep -q "^FAIL $$run " $(ECO3_DIR)/release_bench.log; then \
	    echo "release 1.3: bench $$run failed, as it must"; grep -A2 "^FAIL $$run " $(ECO3_DIR)/release_bench.log | tail -2; \
	  else \
	    echo "release 1.3: bench $$run did not run"; status=1; \
	  fi; \
	done; \
	exit $$status

# the project's own checks on the ECO 3 levels, with ECO 2's flat setup margin
ECO3_OWN_CHECKS := cell-budget floorplan-pfb_beam floorplan-pfb_top scan-shift-pfb_beam scan-shift-pfb_top xcheck-rtl \
  xcheck-netlist flat-timing bench-figures triplicate correlation
ECO3_CHECK_MAKE = $(MAKE) --no-print-directory CHECKS=$(ECO3_DIR)/checks RUN_pfb_beam=pfb_beam_$(ECO3) \
  RUN_pfb_top=pfb_top_$(ECO3) FLAT_SETUP_MARGIN=$(ECO2_FLAT_MARGIN) \
  CHAIN_REPORT_pfb_beam=$(ECO3_DIR)/route/pfb_beam/reports/scan_chains.txt \
  CHAIN_REPORT_pfb_top=$(ECO3_DIR)/route/pfb_top/reports/scan_chains.txt \
  XCHECK_RTL_LIST=$(ECO3_DIR)/xcheck_rtl.f BENCH_LOGS='$(wildcard $(ECO3_DIR)/bench/test_*.log)'
.PHONY: $(addprefix eco3-check-,$(ECO3_OWN_CHECKS))
eco3-own-checks:
	@mkdir -p $(ECO3_DIR)/checks
	@failed=0; \
	for check in $(ECO3_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory eco3-check-$$check > $(ECO3_DIR)/checks/$$check.log 2>&1; then \
	    verdict=passed; \
	  else \
	    verdict=FAILED; failed=$$((failed + 1)); tail -15 $(ECO3_DIR)/checks/$$check.log; \
	  fi; \
	  echo "eco3-own-checks: $$check $$verdict"; \
	done; \
	echo "eco3-own-checks: $$failed of $(words $(ECO3_OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# ECO 3's synthesis: the partition loses six cells and the top gains 13 with the ring node
ECO3_PLANNED_CELLS_pfb_beam := 28001
ECO3_PLANNED_CELLS_pfb_top := 9173
eco3-check-cell-budget: eco3-synth
	python3 scripts/cell_budget.py $(ECO3_DIR)/synth/pfb_beam/cell_counts.tsv --planned $(ECO3_PLANNED_CELLS_pfb_beam)
	python3 scripts/cell_budget.py $(ECO3_DIR)/synth/pfb_top/cell_counts.tsv --planned $(ECO3_PLANNED_CELLS_pfb_top)

eco3-check-floorplan-pfb_beam eco3-check-floorplan-pfb_top: eco3-check-floorplan-%:
	$(MAKE) --no-print-directory -f flow/layout.mk LAYOUT_DESIGN=$* LAYOUT_DIR=$(LAYOUT_DIR) \
	  CHECK_DEF=$(ECO3_DIR)/route/$*/9_final.def check

eco3-check-scan-shift-pfb_beam eco3-check-scan-shift-pfb_top eco3-check-xcheck-rtl eco3-check-xcheck-netlist \
eco3-check-flat-timing: eco3-check-%: eco3-src
	$(ECO3_CHECK_MAKE) $*

eco3-check-bench-figures: eco3-src
	$(ECO3_CHECK_MAKE) bench-figures

eco3-check-triplicate: eco3-triplicate

# the stage's own setup slack after routing against sign-off's, on sign-off's worst endpoints
eco3-check-correlation:
	@mkdir -p $(ECO3_DIR)/checks
	@status=0; \
	for level in pfb_beam pfb_top; do \
	  python3 scripts/timing_correlation.py --stage $(ECO3_DIR)/route/$$level/reports/9_final.func_slow_endpoints.txt \
	    --signoff $(SIGNOFF_OUT)/$${level}_$(ECO3)/timing/func/$(CORNER_slow)/sta.tsv --count 10 \
	    --output $(ECO3_DIR)/checks/correlation_$$level.rst || status=1; \
	done; \
	exit $$status

# each changed level with ECO 3's cells highlighted
eco3-pictures: $(foreach level,pfb_beam pfb_top,$(ECO3_DIR)/route/$(level)/pictures/eco.png)
$(ECO3_DIR)/route/%/pictures/eco.png: $(ECO3_DIR)/route/%/9_final.def flow/eco_pictures.tcl scripts/eco_new_cells.py
	python3 scripts/eco_new_cells.py $(ECO2_DIR)/route/$*/9_final.def $< -o $(ECO3_DIR)/route/$*/reports/eco_new_cells.txt
	$(MAKE) --no-print-directory -f flow/route.mk ROUTE_DESIGN=$* ROUTE_DIR=$(ECO3_DIR)/route --eval \
	  'eco-picture: ; ECO_NEW_CELLS=$(ECO3_DIR)/route/$*/reports/eco_new_cells.txt $$(ROUTE_VIEWER) -log $(ECO3_DIR)/route/$*/logs/eco_pictures.log flow/eco_pictures.tcl' \
	  eco-picture
	magick $@ -colors $(LAYOUT_PICTURE_COLORS) $@
