# ECO 1, release 1.2: the patches in eco/ are applied to a copy of the frozen sources,
# the copy is synthesized, and each level's edits are made on release 1.1's routed
# database, which the rest of the make rebuilds from the frozen files.
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/unit.patch)
ECO_SOURCES := rtl tb tests model design.json designs
ECO_YOSYS ?= yosys

.PHONY: eco1-src eco1-synth eco1-equivalence eco1-patch eco1-route-beam eco1-route-top eco1-trunks eco1-unit
eco1-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha256: always
	$(call content_stamp,$(ECO_PATCHES) $(sort $(shell find $(ECO_SOURCES) -type f -not -path "*__pycache__*")) scripts/eco_design.py,$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no ECO patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/$$(basename $$patch).log 2>&1 || \
	    { cat $(ECO_DIR)/$$(basename $$patch).log; exit 1; }; \
	  ! grep -E 'offset|fuzz' $(ECO_DIR)/$$(basename $$patch).log || { echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	python3 scripts/eco_design.py --src $(ECO_SRC) --out $(ECO_DIR)
	@touch $@

# The ECO's synthesis and layout run at a thread count of their own, so that they repeat
# the ECO's record whatever the rest of the make runs at.
ECO_THREADS := 8

# synthesis and its equivalence with the patched RTL, as for the frozen levels
ECO_LEVEL_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) THREADS=$(ECO_THREADS) \
  pfb_beam_FILES='$(addprefix $(ECO_SRC)/,$(pfb_beam_FILES))' pfb_top_FILES='$(addprefix $(ECO_SRC)/,$(pfb_top_FILES))'
eco1-synth: eco1-src
	$(ECO_LEVEL_MAKE) synth-beam synth-top

eco1-equivalence: eco1-synth
	$(ECO_LEVEL_MAKE) equivalence

# edits of each level: flat netlists of the frozen and the new synthesis and of the routed
# database, compared and turned into a script
ECO_LIBS_pfb_beam := $(STDCELL_SLOW) $(SRAM_2P_SLOW)
ECO_LIBS_pfb_top := $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW) $(BUILD)/route/pfb_beam/pfb_beam_slow.lib
ECO_CHANGED_MODULES := $(sort $(shell sed -n 's|^+++ b/rtl/.*/\([a-z0-9_]*\)\.sv.*|\1|p' eco/rtl.patch))
ECO_KEEP_pfb_beam ?=
ECO_KEEP_pfb_top ?=
flat_json = $(ECO_YOSYS) -q -p "$(foreach lib,$(2),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top $(3); flatten; opt_clean; write_json $(4)"

define eco_patch_rule
$(ECO_DIR)/patch/$(1)/edits.tcl: eco1-synth $(BUILD)/route/$(1)/9_final.v $(BUILD)/route/$(1)/9_final.def \
  scripts/eco_patch.py
	@mkdir -p $$(@D)
	$$(call flat_json,$(BUILD)/synth/$(1)/$(1).v,$$(ECO_LIBS_$(1)),$(1),$$(@D)/old.json)
	$$(call flat_json,$(ECO_DIR)/synth/$(1)/$(1).v,$$(ECO_LIBS_$(1)),$(1),$$(@D)/new.json)
	$$(call flat_json,$(BUILD)/route/$(1)/9_final.v,$$(ECO_LIBS_$(1)),$(1),$$(@D)/routed.json)
	python3 scripts/eco_patch.py --top $(1) --old $$(@D)/old.json --new $$(@D)/new.json --routed $$(@D)/routed.json \
	  --def $(BUILD)/route/$(1)/9_final.def --liberty $$(ECO_LIBS_$(1)) --prefix $(ECO) --changed-modules $$(ECO_CHANGED_MODULES) \
	  $$(if $$(ECO_KEEP_$(1)),--keep $$(ECO_KEEP_$(1))) --script $$@.new --report $$(@D)/patch.json
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco_patch_rule,pfb_beam))
$(eval $(call eco_patch_rule,pfb_top))

# each level's database after the edits, with its GDS and views; the top's ECO reads
# the partition's ECO'd views
ECO_ROUTE = $(MAKE) --no-print-directory -f flow/route.mk \
  $(foreach name,$(filter-out ROUTE_DIR,$(ROUTE_INPUTS)),$(if $($(name)),$(name)='$($(name))')) \
  ROUTE_PNR='$(PNR)' ROUTE_DIR=$(ECO_DIR)/route ECO_PREFIX=$(ECO) THREADS=$(ECO_THREADS)
eco1-route-beam:
	$(MAKE) --no-print-directory route-beam
	$(MAKE) --no-print-directory $(ECO_DIR)/patch/pfb_beam/edits.tcl
	$(ECO_ROUTE) ROUTE_DESIGN=pfb_beam ECO_START=$(BUILD)/route/pfb_beam/9_final \
	  ECO_SCRIPT=$(ECO_DIR)/patch/pfb_beam/edits.tcl gds views
	$(MAKE) --no-print-directory $(BUILD)/equivalence/pfb_beam_$(ECO)_routed/passed

eco1-route-top: eco1-route-beam
	$(MAKE) --no-print-directory route-top
	$(MAKE) --no-print-directory $(ECO_DIR)/patch/pfb_top/edits.tcl
	$(ECO_ROUTE) ROUTE_DESIGN=pfb_top ECO_START=$(BUILD)/route/pfb_top/9_final \
	  ECO_SCRIPT=$(ECO_DIR)/patch/pfb_top/edits.tcl gds views
	$(MAKE) --no-print-directory $(BUILD)/equivalence/pfb_top_$(ECO)_routed/passed

# The edited netlist of each level is proved equal to the new synthesis at once, so that an
# endpoint that the patch left out stops the ECO here rather than at sign-off.
$(eval $(call netlist_equivalence_rule,pfb_beam,pfb_beam_$(ECO)_routed,$(ECO_DIR)/synth/pfb_beam/pfb_beam.v,$(ECO_DIR)/route/pfb_beam/9_final.v))
$(eval $(call netlist_equivalence_rule,pfb_top,pfb_top_$(ECO)_routed,$(ECO_DIR)/synth/pfb_top/pfb_top.v,$(ECO_DIR)/route/pfb_top/9_final.v,$(ECO_DIR)/route/pfb_beam/pfb_beam_slow.lib))

eco1-trunks:
	@status=0; \
	$(ECO_ROUTE) ROUTE_DESIGN=pfb_beam ECO_START=$(BUILD)/route/pfb_beam/9_final \
	  ECO_SCRIPT=$(ECO_DIR)/patch/pfb_beam/edits.tcl trunks || status=1; \
	$(ECO_ROUTE) ROUTE_DESIGN=pfb_top ECO_START=$(BUILD)/route/pfb_top/9_final \
	  ECO_SCRIPT=$(ECO_DIR)/patch/pfb_top/edits.tcl trunks || status=1; \
	exit $$status

# unit testbenches of the patched copy, run from its root
.PHONY: eco1-unit-rtl
eco1-unit-rtl: eco1-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO_DIR)/unit \
	  SIMULATOR=$(SIMULATOR) unit-rtl

# ECO_SRC_READY=1 takes the copy as it stands, as a planted fault leaves it
eco1-unit-%: $(if $(ECO_SRC_READY),,eco1-src)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO_DIR)/unit \
	  SIMULATOR=$(SIMULATOR) unit-rtl-$*

# the project's own checks on the ECO'd levels: the sign-off runs' netlists and
# parasitics, the chains after the edits, the patched RTL and the ECO's testbench runs
ECO_PLANNED_CELLS_pfb_beam := 27890
ECO_PLANNED_CELLS_pfb_top := 7519
ECO_OWN_CHECKS := cell-budget floorplan-pfb_beam floorplan-pfb_top scan-shift-pfb_beam scan-shift-pfb_top xcheck-rtl \
  xcheck-netlist flat-timing bench-figures
ECO_CHECK_MAKE = $(MAKE) --no-print-directory CHECKS=$(ECO_DIR)/checks RUN_pfb_beam=pfb_beam_$(ECO) RUN_pfb_top=pfb_top_$(ECO) \
  CHAIN_REPORT_pfb_beam=$(ECO_DIR)/route/pfb_beam/reports/scan_chains.txt \
  CHAIN_REPORT_pfb_top=$(ECO_DIR)/route/pfb_top/reports/scan_chains.txt \
  XCHECK_RTL_LIST=$(ECO_DIR)/xcheck_rtl.f BENCH_LOGS='$(wildcard $(ECO_DIR)/bench/test_*.log)'
.PHONY: eco1-own-checks eco1-bench $(addprefix eco1-check-,$(ECO_OWN_CHECKS))
eco1-own-checks:
	@mkdir -p $(ECO_DIR)/checks
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory eco1-check-$$check > $(ECO_DIR)/checks/$$check.log 2>&1; then \
	    verdict=passed; \
	  else \
	    verdict=FAILED; failed=$$((failed + 1)); tail -15 $(ECO_DIR)/checks/$$check.log; \
	  fi; \
	  echo "eco1-own-checks: $$check $$verdict"; \
	done; \
	echo "eco1-own-checks: $$failed of $(words $(ECO_OWN_CHECKS)) failed"; \
	test $$failed -eq 0

eco1-check-cell-budget: eco1-synth
	python3 scripts/cell_budget.py $(ECO_DIR)/synth/pfb_beam/cell_counts.tsv --planned $(ECO_PLANNED_CELLS_pfb_beam)
	python3 scripts/cell_budget.py $(ECO_DIR)/synth/pfb_top/cell_counts.tsv --planned $(ECO_PLANNED_CELLS_pfb_top)

eco1-check-floorplan-pfb_beam eco1-check-floorplan-pfb_top: eco1-check-floorplan-%:
	$(MAKE) --no-print-directory -f flow/layout.mk LAYOUT_DESIGN=$* LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$(ECO_DIR)/route/$*/9_final.def check

eco1-check-scan-shift-pfb_beam eco1-check-scan-shift-pfb_top eco1-check-xcheck-rtl eco1-check-xcheck-netlist \
eco1-check-flat-timing: eco1-check-%: eco1-src
	$(ECO_CHECK_MAKE) $*

eco1-check-bench-figures: eco1-src
	$(ECO_CHECK_MAKE) bench-figures

# the ECO's testbench in Verilator, as sign-off runs it
eco1-bench: eco1-src
	python3 scripts/run_bench.py --design $(ECO_DIR)/design.json --files $(ECO_DIR)/files.f --out $(ECO_DIR)/bench

# The ECO's new and changed tests on release 1.1's RTL: the tests alone are applied to a
# copy, and each run that covers a finding must fail there.
ECO_RELEASE_SRC := $(ECO_DIR)/release_src
ECO_TEST_PATCHES := $(filter-out eco/rtl.patch,$(ECO_PATCHES))
ECO_FINDING_UNITS := scrub_upset reorder golden_unused tolerance_upset distributor
ECO_FINDING_RUNS := test=bank_switch test=scrub test=input_faults
.PHONY: eco1-on-release
eco1-on-release:
	rm -rf $(ECO_RELEASE_SRC) && mkdir -p $(ECO_RELEASE_SRC)
	cp -r $(ECO_SOURCES) $(ECO_RELEASE_SRC)/
	for patch in $(ECO_TEST_PATCHES); do patch -p1 -F0 -N -s -d $(ECO_RELEASE_SRC) < $$patch || exit 1; done
	mkdir -p $(ECO_DIR)/release_design
	python3 scripts/eco_design.py --src $(ECO_RELEASE_SRC) --out $(ECO_DIR)/release_design
	@status=0; \
	for unit in $(ECO_FINDING_UNITS); do \
	  if $(MAKE) --no-print-directory -C $(ECO_RELEASE_SRC) -f $(CURDIR)/tools/unit.mk BUILD=$(CURDIR)/$(ECO_DIR)/release_unit \
	      SIMULATOR=$(SIMULATOR) unit-rtl-$$unit > $(ECO_DIR)/release_unit_$$unit.log 2>&1; then \
	    echo "release 1.1: unit $$unit passed, where it must fail"; status=1; \
	  else \
	    echo "release 1.1: unit $$unit failed, as it must"; grep -E '^(ERROR|error)' $(ECO_DIR)/release_unit_$$unit.log | head -2; \
	  fi; \
	done; \
	python3 scripts/run_bench.py --design $(ECO_DIR)/release_design/design.json --files $(ECO_DIR)/release_design/files.f \
	  --out $(ECO_DIR)/release_bench --only $(ECO_FINDING_RUNS) > $(ECO_DIR)/release_bench.log 2>&1; \
	for run in $(ECO_FINDING_RUNS); do \
	  if grep -q "^PASS $$run " $(ECO_DIR)/release_bench.log; then \
	    echo "release 1.1: bench $$run passed, where it must fail"; status=1; \
	  elif grep -q "^FAIL $$run " $(ECO_DIR)/release_bench.log; then \
	    echo "release 1.1: bench $$run failed, as it must"; grep -A2 "^FAIL $$run " $(ECO_DIR)/release_bench.log | tail -2; \
	  else \
	    echo "release 1.1: bench $$run did not run"; status=1; \
	  fi; \
	done; \
	exit $$status

# each ECO'd level with the cells that the ECO added highlighted
.PHONY: eco1-pictures
eco1-pictures: $(foreach level,pfb_beam pfb_top,$(ECO_DIR)/route/$(level)/pictures/eco.png)
$(ECO_DIR)/route/%/pictures/eco.png: $(ECO_DIR)/route/%/9_final.def flow/eco_pictures.tcl scripts/eco_new_cells.py
	python3 scripts/eco_new_cells.py $(BUILD)/route/$*/9_final.def $< -o $(ECO_DIR)/route/$*/reports/eco_new_cells.txt
	$(MAKE) --no-print-directory -f flow/route.mk ROUTE_DESIGN=$* ROUTE_DIR=$(ECO_DIR)/route --eval \
	  'eco-picture: ; ECO_NEW_CELLS=$(ECO_DIR)/route/$*/reports/eco_new_cells.txt $$(ROUTE_VIEWER) -log $(ECO_DIR)/route/$*/logs/eco_pictures.log flow/eco_pictures.tcl' \
	  eco-picture
	magick $@ -colors $(LAYOUT_PICTURE_COLORS) $@
