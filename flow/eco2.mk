# ECO 2, release 1.3: the patches in eco/eco2 are applied after ECO 1's to a copy of the
# frozen sources, the copy is synthesized, and each level's edits are made on ECO 1's
# routed database.
ECO2 := eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/rtl_beam.patch)
ECO2_OWN_PATCHES := $(ECO2_RTL_PATCHES) $(wildcard eco/eco2/bench.patch eco/eco2/unit.patch)
ECO2_PATCHES := $(ECO_PATCHES) $(ECO2_OWN_PATCHES)

.PHONY: eco2-src eco2-synth eco2-route-beam eco2-route-top eco2-trunks eco2-unit-rtl eco2-bench eco2-on-release \
  eco2-own-checks eco2-pictures eco2-triplicate eco2-synth-triplicate
eco2-src: $(ECO2_SRC)/applied

$(ECO2_DIR)/src.sha256: always
	$(call content_stamp,$(ECO2_PATCHES) $(sort $(shell find $(ECO_SOURCES) -type f -not -path "*__pycache__*")) scripts/eco_design.py,$(ECO2_PATCHES))

$(ECO2_SRC)/applied: $(ECO2_DIR)/src.sha256
	@test -n "$(ECO2_OWN_PATCHES)" || { echo "no ECO 2 patch in eco/eco2"; exit 1; }
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SOURCES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  log=$(ECO2_DIR)/$$(echo $$patch | tr / _).log; \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch > $$log 2>&1 || { cat $$log; exit 1; }; \
	  ! grep -E 'offset|fuzz' $$log || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	python3 scripts/eco_design.py --src $(ECO2_SRC) --out $(ECO2_DIR)
	@touch $@

# synthesis of the patched copy, at the ECO's thread count
ECO2_LEVEL_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) THREADS=$(ECO_THREADS) \
  pfb_beam_FILES='$(addprefix $(ECO2_SRC)/,$(pfb_beam_FILES))' pfb_top_FILES='$(addprefix $(ECO2_SRC)/,$(pfb_top_FILES))'
eco2-synth: $(if $(ECO_SRC_READY),,eco2-src)
	$(ECO2_LEVEL_MAKE) synth-beam synth-top

# Each level's edits on ECO 1's routed database. Every endpoint whose cone reads other leaves
# than before is patched, since a counter's top bits, whose next state a new enable gates,
# agree on every random vector and may be built of cells of unchanged modules. At the top
# the collector's copies get cones of their own: their registers are patched whatever the
# comparison shows, none of their new nets stands in for a routed one, and copies of a bit
# that stand closer than the plan's 50 um go back to their own copy's region.
ECO2_CHANGED_MODULES := $(sort $(shell cat $(ECO2_RTL_PATCHES) /dev/null | sed -n 's|^+++ b/rtl/.*/\([a-z0-9_]*\)\.sv.*|\1|p'))
ECO2_COPIES := u_collector0/ u_collector1/ u_collector2/
ECO2_LEAST_DISTANCE := 50
ECO2_LIBS_pfb_beam := $(STDCELL_SLOW) $(SRAM_2P_SLOW)
ECO2_LIBS_pfb_top := $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) $(ECO2_DIR)/route/pfb_beam/pfb_beam_slow.lib
ECO2_OPTIONS_pfb_beam :=
ECO2_OPTIONS_pfb_top := --keep 'u_collector[0-2]/.*' --no-reuse 'u_collector[0-2]/.*' --copies $(ECO2_COPIES) \
  --least-distance $(ECO2_LEAST_DISTANCE)

define eco2_patch_rule
$(ECO2_DIR)/patch/$(1)/edits.tcl: eco2-synth $(ECO_DIR)/route/$(1)/9_final.v $(ECO_DIR)/route/$(1)/9_final.def \
  scripts/eco_patch.py
	@mkdir -p $$(@D)
	$$(call flat_json,$(ECO_DIR)/synth/$(1)/$(1).v,$$(ECO2_LIBS_$(1)),$(1),$$(@D)/old.json)
	$$(call flat_json,$(ECO2_DIR)/synth/$(1)/$(1).v,$$(ECO2_LIBS_$(1)),$(1),$$(@D)/new.json)
	$$(call flat_json,$(ECO_DIR)/route/$(1)/9_final.v,$$(ECO2_LIBS_$(1)),$(1),$$(@D)/routed.json)
	python3 scripts/eco_patch.py --top $(1) --old $$(@D)/old.json --new $$(@D)/new.json --routed $$(@D)/routed.json \
	  --def $(ECO_DIR)/route/$(1)/9_final.def --liberty $$(ECO2_LIBS_$(1)) --prefix $(ECO2) \
	  --changed-modules $$(ECO2_CHANGED_MODULES) --leaf-rule $$(ECO2_OPTIONS_$(1)) --script $$@.new --report $$(@D)/patch.json
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco2_patch_rule,pfb_beam))
$(eval $(call eco2_patch_rule,pfb_top))

# The stage times and repairs as sign-off does: the same Liberty views (the flow platform's
# for the standard cells and the single-port SRAM), the same capacitance at each corner, and
# at the top the partition's new views. It repairs the new logic on placement estimates
# before routing too. Both setup repairs aim at a margin: in the partition ECO 1's, at the
# top the one that its goal asks, and on placement estimates, which read the top's new
# logic about 0.25 ns better than the routed wires at sign-off's capacitance, more.
ECO2_PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
eco2_libs = $(ECO2_PLATFORM_LIB)/sg13g2_stdcell_$(2).lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(3).lib \
  $(if $(filter pfb_top,$(1)),$(ECO2_PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(3).lib \
    $(ECO2_DIR)/route/pfb_beam/pfb_beam_$(4).lib)
ECO2_MARGIN_pfb_beam := 0.3
ECO2_MARGIN_pfb_top := 0.45
ECO2_PLACED_MARGIN_pfb_beam := 0.3
ECO2_PLACED_MARGIN_pfb_top := 0.7
# At the top a first trial left four pins of one new net 0.07 ns over the slew limit after
# the second round, so the top repairs its limits once more on the final wires.
ECO2_LIMITS_LAST_pfb_beam :=
ECO2_LIMITS_LAST_pfb_top := 1
# At the top the trunk repair lifted two clk_samp pin accesses in every round, and the router
# put the nets that it had taken out of the way back each time, so there the lifted metal is
# fenced off for the following route.
ECO2_TRUNK_FENCES_pfb_beam :=
ECO2_TRUNK_FENCES_pfb_top := 1
ECO2_ROUTE = $(MAKE) --no-print-directory -f flow/route.mk \
  $(foreach name,$(filter-out ROUTE_DIR,$(ROUTE_INPUTS)),$(if $($(name)),$(name)='$($(name))')) \
  ROUTE_PNR='$(PNR)' ROUTE_DIR=$(ECO2_DIR)/route ECO_PREFIX=$(ECO2) THREADS=$(ECO_THREADS) ROUTE_DESIGN=$(1) \
  SLOW_LIB_FILES='$(call eco2_libs,$(1),slow_1p08V_125C,slow_1p08V_125C,slow)' \
  TYP_LIB_FILES='$(call eco2_libs,$(1),typ_1p20V_25C,typ_1p20V_25C,typ)' \
  FAST_LIB_FILES='$(call eco2_libs,$(1),fast_1p32V_m40C,fast_1p32V_m55C,fast)' \
  ECO_CAP_SCALE='slow 1.12 fast 0.88' ECO_PLACED_MARGIN=$(ECO2_PLACED_MARGIN_$(1)) ECO_SETUP_MARGIN=$(ECO2_MARGIN_$(1)) \
  ECO_LIMITS_LAST=$(ECO2_LIMITS_LAST_$(1)) ECO_TRUNK_FENCES=$(ECO2_TRUNK_FENCES_$(1)) \
  ECO_START=$(ECO_DIR)/route/$(1)/9_final ECO_SCRIPT=$(ECO2_DIR)/patch/$(1)/edits.tcl

eco2-route-beam: eco1-route-beam
	$(MAKE) --no-print-directory $(ECO2_DIR)/patch/pfb_beam/edits.tcl
	$(call ECO2_ROUTE,pfb_beam) gds views
	$(MAKE) --no-print-directory $(BUILD)/equivalence/pfb_beam_$(ECO2)_routed/passed

eco2-route-top: eco2-route-beam eco1-route-top
	$(MAKE) --no-print-directory $(ECO2_DIR)/patch/pfb_top/edits.tcl
	$(call ECO2_ROUTE,pfb_top) gds views
	$(MAKE) --no-print-directory $(BUILD)/equivalence/pfb_top_$(ECO2)_routed/passed

$(eval $(call netlist_equivalence_rule,pfb_beam,pfb_beam_$(ECO2)_routed,$(ECO2_DIR)/synth/pfb_beam/pfb_beam.v,$(ECO2_DIR)/route/pfb_beam/9_final.v))
$(eval $(call netlist_equivalence_rule,pfb_top,pfb_top_$(ECO2)_routed,$(ECO2_DIR)/synth/pfb_top/pfb_top.v,$(ECO2_DIR)/route/pfb_top/9_final.v,$(ECO2_DIR)/route/pfb_beam/pfb_beam_slow.lib))

eco2-trunks:
	@status=0; \
	$(call ECO2_ROUTE,pfb_beam) trunks || status=1; \
	$(call ECO2_ROUTE,pfb_top) trunks || status=1; \
	exit $$status

# independence and spacing of the collector's copies in the routed top
TRIPLICATE_CHECK = python3 scripts/triplicate_check.py --liberty $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) \
  $(ECO2_DIR)/route/pfb_beam/pfb_beam_slow.lib
TRIPLICATE_PLACED = --lef $(SYNTH_LEFS) $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ECO2_DIR)/route/pfb_beam/pfb_beam.lef \
  --min-distance $(ECO2_LEAST_DISTANCE)
eco2-triplicate:
	@mkdir -p $(ECO2_DIR)/checks
	$(TRIPLICATE_CHECK) $(TRIPLICATE_PLACED) --netlist $(ECO2_DIR)/route/pfb_top/9_final.v \
	  --def $(ECO2_DIR)/route/pfb_top/9_final.def --table $(ECO2_DIR)/checks/triplicate.tsv \
	  --report $(ECO2_DIR)/checks/triplicate.txt

# the same check on the patched copy's synthesis, flattened as the layout names its cells
eco2-synth-triplicate: eco2-synth
	@mkdir -p $(ECO2_DIR)/checks
	$(ECO_YOSYS) -q -p "$(foreach lib,$(ECO2_LIBS_pfb_beam) $(SRAM_1P_SLOW),read_liberty -lib $(lib);) \
	  read_liberty -lib $(ECO_DIR)/route/pfb_beam/pfb_beam_slow.lib; read_verilog $(ECO2_DIR)/synth/pfb_top/pfb_top.v; \
	  hierarchy -top pfb_top; flatten -separator /; opt_clean; write_verilog -noattr $(ECO2_DIR)/synth/pfb_top/flat.v"
	python3 scripts/triplicate_check.py --liberty $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) \
	  $(ECO_DIR)/route/pfb_beam/pfb_beam_slow.lib --netlist $(ECO2_DIR)/synth/pfb_top/flat.v \
	  --report $(ECO2_DIR)/checks/synth_triplicate.txt

# unit testbenches and the system testbench of the patched copy
eco2-unit-rtl: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO2_DIR)/unit \
	  SIMULATOR=$(SIMULATOR) unit-rtl

eco2-unit-%: $(if $(ECO_SRC_READY),,eco2-src)
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO2_DIR)/unit \
	  SIMULATOR=$(SIMULATOR) unit-rtl-$*

eco2-bench: eco2-src
	python3 scripts/run_bench.py --design $(ECO2_DIR)/design.json --files $(ECO2_DIR)/files.f --out $(ECO2_DIR)/bench

# The ECO's new and changed tests on release 1.2's RTL, and its netlist and timing checks on
# release 1.2's levels: each that covers a finding must fail there. The scrubber gets the
# names of ECO 2's registers that the tests force, as wires that nothing drives or reads.
ECO2_RELEASE_SRC := $(ECO2_DIR)/release_src
ECO2_TEST_PATCHES := $(ECO_PATCHES) $(filter-out $(ECO2_RTL_PATCHES),$(ECO2_OWN_PATCHES)) eco/eco2/release_probes.patch
ECO2_FINDING_UNITS ?= scrub_upset
ECO2_FINDING_RUNS ?= test=reset_ring
eco2-on-release:
	rm -rf $(ECO2_RELEASE_SRC) && mkdir -p $(ECO2_RELEASE_SRC)
	cp -r $(ECO_SOURCES) $(ECO2_RELEASE_SRC)/
	for patch in $(ECO2_TEST_PATCHES); do patch -p1 -F0 -N -s -d $(ECO2_RELEASE_SRC) < $$patch || exit 1; done
	mkdir -p $(ECO2_DIR)/release_design
	python3 scripts/eco_design.py --src $(ECO2_RELEASE_SRC) --out $(ECO2_DIR)/release_design
	@status=0; \
	for unit in $(ECO2_FINDING_UNITS); do \
	  if $(MAKE) --no-print-directory -C $(ECO2_RELEASE_SRC) -f $(CURDIR)/tools/unit.mk \
	      BUILD=$(CURDIR)/$(ECO2_DIR)/release_unit SIMULATOR=$(SIMULATOR) unit-rtl-$$unit \
	      > $(ECO2_DIR)/release_unit_$$unit.log 2>&1; then \
	    echo "release 1.2: unit $$unit passed, where it must fail"; status=1; \
	  else \
	    echo "release 1.2: unit $$unit failed, as it must"; grep -E '^(ERROR|error)' $(ECO2_DIR)/release_unit_$$unit.log | head -3; \
	  fi; \
	done; \
	python3 scripts/run_bench.py --design $(ECO2_DIR)/release_design/design.json --files $(ECO2_DIR)/release_design/files.f \
	  --out $(ECO2_DIR)/release_bench --only $(ECO2_FINDING_RUNS) > $(ECO2_DIR)/release_bench.log 2>&1; \
	for run in $(ECO2_FINDING_RUNS); do \
	  if grep -q "^PASS $$run " $(ECO2_DIR)/release_bench.log; then \
	    echo "release 1.2: bench $$run passed, where it must fail"; status=1; \
	  elif grep -q "^FAIL $$run " $(ECO2_DIR)/release_bench.log; then \
	    echo "release 1.2: bench $$run failed, as it must"; grep -A2 "^FAIL $$run " $(ECO2_DIR)/release_bench.log | tail -2; \
	  else \
	    echo "release 1.2: bench $$run did not run"; status=1; \
	  fi; \
	done; \
	if python3 scripts/triplicate_check.py --liberty $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) \
	    $(ECO_DIR)/route/pfb_beam/pfb_beam_slow.lib --lef $(SYNTH_LEFS) $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ECO_DIR)/route/pfb_beam/pfb_beam.lef \
	    --min-distance $(ECO2_LEAST_DISTANCE) --netlist $(ECO_DIR)/route/pfb_top/9_final.v \
	    --def $(ECO_DIR)/route/pfb_top/9_final.def --report $(ECO2_DIR)/release_triplicate.txt \
	    > $(ECO2_DIR)/release_triplicate.log 2>&1; then \
	  echo "release 1.2: triplicate check passed, where it must fail"; status=1; \
	else \
	  echo "release 1.2: triplicate check failed, as it must"; grep '^TRIPLICATE CHECK' $(ECO2_DIR)/release_triplicate.log; \
	fi; \
	if $(MAKE) --no-print-directory CHECKS=$(ECO2_DIR)/release_checks RUN_pfb_beam=pfb_beam_$(ECO) RUN_pfb_top=pfb_top_$(ECO) \
	    FLAT_SETUP_MARGIN=$(ECO2_FLAT_MARGIN) flat-timing-func-slow > $(ECO2_DIR)/release_flat.log 2>&1; then \
	  echo "release 1.2: flat timing passed at a setup margin of $(ECO2_FLAT_MARGIN) ns, where it must fail"; status=1; \
	else \
	  echo "release 1.2: flat timing failed at a setup margin of $(ECO2_FLAT_MARGIN) ns, as it must"; \
	  grep '^FLAT TIMING' $(ECO2_DIR)/release_flat.log; \
	fi; \
	exit $$status

# the project's own checks on the ECO 2 levels, with the setup margin that the ECO asks of
# flat timing
ECO2_FLAT_MARGIN := 0.30
ECO2_OWN_CHECKS := cell-budget floorplan-pfb_beam floorplan-pfb_top scan-shift-pfb_beam scan-shift-pfb_top xcheck-rtl \
  xcheck-netlist flat-timing bench-figures triplicate correlation
ECO2_CHECK_MAKE = $(MAKE) --no-print-directory CHECKS=$(ECO2_DIR)/checks RUN_pfb_beam=pfb_beam_$(ECO2) \
  RUN_pfb_top=pfb_top_$(ECO2) FLAT_SETUP_MARGIN=$(ECO2_FLAT_MARGIN) \
  CHAIN_REPORT_pfb_beam=$(ECO2_DIR)/route/pfb_beam/reports/scan_chains.txt \
  CHAIN_REPORT_pfb_top=$(ECO2_DIR)/route/pfb_top/reports/scan_chains.txt \
  XCHECK_RTL_LIST=$(ECO2_DIR)/xcheck_rtl.f BENCH_LOGS='$(wildcard $(ECO2_DIR)/bench/test_*.log)'
.PHONY: $(addprefix eco2-check-,$(ECO2_OWN_CHECKS))
eco2-own-checks:
	@mkdir -p $(ECO2_DIR)/checks
	@failed=0; \
	for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory eco2-check-$$check > $(ECO2_DIR)/checks/$$check.log 2>&1; then \
	    verdict=passed; \
	  else \
	    verdict=FAILED; failed=$$((failed + 1)); tail -15 $(ECO2_DIR)/checks/$$check.log; \
	  fi; \
	  echo "eco2-own-checks: $$check $$verdict"; \
	done; \
	echo "eco2-own-checks: $$failed of $(words $(ECO2_OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# ECO 2's synthesis: the partition's counter gating adds about 120 cells, and the top grows by
# 1,600 with each collector copy's own logic and the scrubber's recovery
ECO2_PLANNED_CELLS_pfb_beam := 28007
ECO2_PLANNED_CELLS_pfb_top := 9160
eco2-check-cell-budget: eco2-synth
	python3 scripts/cell_budget.py $(ECO2_DIR)/synth/pfb_beam/cell_counts.tsv --planned $(ECO2_PLANNED_CELLS_pfb_beam)
	python3 scripts/cell_budget.py $(ECO2_DIR)/synth/pfb_top/cell_counts.tsv --planned $(ECO2_PLANNED_CELLS_pfb_top)

eco2-check-floorplan-pfb_beam eco2-check-floorplan-pfb_top: eco2-check-floorplan-%:
	$(MAKE) --no-print-directory -f flow/layout.mk LAYOUT_DESIGN=$* LAYOUT_DIR=$(LAYOUT_DIR) \
	  CHECK_DEF=$(ECO2_DIR)/route/$*/9_final.def check

eco2-check-scan-shift-pfb_beam eco2-check-scan-shift-pfb_top eco2-check-xcheck-rtl eco2-check-xcheck-netlist \
eco2-check-flat-timing: eco2-check-%: eco2-src
	$(ECO2_CHECK_MAKE) $*

eco2-check-bench-figures: eco2-src
	$(ECO2_CHECK_MAKE) bench-figures

eco2-check-triplicate: eco2-triplicate

# the stage's own setup slack after routing against sign-off's, on sign-off's worst endpoints
eco2-check-correlation:
	@mkdir -p $(ECO2_DIR)/checks
	@status=0; \
	for level in pfb_beam pfb_top; do \
	  python3 scripts/timing_correlation.py --stage $(ECO2_DIR)/route/$$level/reports/9_final.func_slow_endpoints.txt \
	    --signoff $(SIGNOFF_OUT)/$${level}_$(ECO2)/timing/func/$(CORNER_slow)/sta.tsv --count 10 \
	    --output $(ECO2_DIR)/checks/correlation_$$level.rst || status=1; \
	done; \
	exit $$status

# each changed level with ECO 2's cells highlighted
eco2-pictures: $(foreach level,pfb_beam pfb_top,$(ECO2_DIR)/route/$(level)/pictures/eco.png)
$(ECO2_DIR)/route/%/pictures/eco.png: $(ECO2_DIR)/route/%/9_final.def flow/eco_pictures.tcl scripts/eco_new_cells.py
	python3 scripts/eco_new_cells.py $(ECO_DIR)/route/$*/9_final.def $< -o $(ECO2_DIR)/route/$*/reports/eco_new_cells.txt
	$(MAKE) --no-print-directory -f flow/route.mk ROUTE_DESIGN=$* ROUTE_DIR=$(ECO2_DIR)/route --eval \
	  'eco-picture: ; ECO_NEW_CELLS=$(ECO2_DIR)/route/$*/reports/eco_new_cells.txt $$(ROUTE_VIEWER) -log $(ECO2_DIR)/route/$*/logs/eco_pictures.log flow/eco_pictures.tcl' \
	  eco-picture
	magick $@ -colors $(LAYOUT_PICTURE_COLORS) $@
