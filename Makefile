BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GRADE := constraints/grade.tcl

.PHONY: all synth synth-beam synth-top equivalence early bench ci always
all: synth equivalence

include tools/tools.mk
include tools/unit.mk
include tools/bench.mk

# a stamp file changes only when the content of the files or the words given change, so a
# stage that depends on it reruns on a change of content, whatever the files' dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(strip $(2))'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# kit views at the slow corner, macros last
STDCELL_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_2P_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_1P_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# the RTL of a level, as its design file lists it
design_files = $(filter rtl/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))

# partition
pfb_beam_FILES ?= $(call design_files,designs/pfb_beam.json)
pfb_beam_SDC := constraints/pfb_beam_func.sdc
pfb_beam_LIBS := $(STDCELL_SLOW) $(SRAM_2P_SLOW)
pfb_beam_PARAMETERS ?=
pfb_beam_BLACKBOXES :=
pfb_beam_CLOCKS := clk_samp clk_ring

# top, with the partition as a hardened block
pfb_top_FILES ?= $(call design_files,design.json)
pfb_top_SDC := constraints/pfb_top_func.sdc
pfb_top_LIBS := $(STDCELL_SLOW) $(SRAM_2P_SLOW) $(SRAM_1P_SLOW)
pfb_top_PARAMETERS ?=
pfb_top_BLACKBOXES := pfb_beam
pfb_top_CLOCKS := clk_samp clk_ring

# synthesis
$(eval $(call synthesis_rule,pfb_beam))
$(eval $(call synthesis_rule,pfb_top))
synth-beam: $(BUILD)/synth/pfb_beam/pfb_beam.v
synth-top: $(BUILD)/synth/pfb_top/pfb_top.v
synth: synth-beam synth-top

# cells after synthesis against the plan's budget
PLANNED_CELLS_pfb_beam := 27718
PLANNED_CELLS_pfb_top := 7250
.PHONY: cell-budget cell-budget-pfb_beam cell-budget-pfb_top
cell-budget: cell-budget-pfb_beam cell-budget-pfb_top
cell-budget-pfb_beam: synth-beam
cell-budget-pfb_top: synth-top
cell-budget-pfb_beam cell-budget-pfb_top: cell-budget-%:
	python3 scripts/cell_budget.py $(BUILD)/synth/$*/cell_counts.tsv --planned $(PLANNED_CELLS_$*)

# placed standard-cell instances of the routed levels, the partition counted four times
# (PLACED_FROM=$(BUILD)/eco1 counts the ECO'd levels)
PLACED_FROM ?= $(BUILD)
.PHONY: placed-instances
placed-instances:
	python3 scripts/placed_instances.py --planned 84000 \
	  --level pfb_beam $(PLACED_FROM)/route/pfb_beam/9_final.def $(PLACED_FROM)/synth/pfb_beam/pfb_beam.v 4 \
	  --level pfb_top $(PLACED_FROM)/route/pfb_top/9_final.def $(PLACED_FROM)/synth/pfb_top/pfb_top.v 1

# equivalence of the synthesized netlists with the RTL
$(eval $(call equivalence_rule,pfb_beam,pfb_beam,$(BUILD)/synth/pfb_beam/pfb_beam.v))
$(eval $(call equivalence_rule,pfb_top,pfb_top,$(BUILD)/synth/pfb_top/pfb_top.v))
equivalence: $(BUILD)/equivalence/pfb_beam/passed $(BUILD)/equivalence/pfb_top/passed

# layout
include flow/layout.mk
PLACED_BEAM := $(BUILD)/layout/pfb_beam/6_detail_place
$(PLACED_BEAM).odb: synth-beam
	$(MAKE) pfb_beam-detail_place
$(PLACED_BEAM).def: $(PLACED_BEAM).odb ;
$(eval $(call netlist_equivalence_rule,pfb_beam,pfb_beam_placed,$(BUILD)/synth/pfb_beam/pfb_beam.v,$(PLACED_BEAM).v))
EARLY_pfb_beam ?= $(PLACED_BEAM).def
EARLY_pfb_top ?= $(BUILD)/synth/pfb_top/pfb_top.v

# routing, hand-off views and the project's own sign-off scripts
include flow/route.mk
include flow/signoff_scripts.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco2.mk
include flow/eco3.mk

# sign-off: both levels from the committed files to GDS as released and after each ECO's
# edits, the sign-off command on each of the eight, the trunk reports, the testbenches and the
# project's own checks. Every step runs, and the make fails if any of them failed.
SIGNOFF_STEPS := synth layout-beam route-beam eco1-route-beam eco2-route-beam eco3-route-beam signoff-beams layout-top \
  route-top eco1-route-top eco2-route-top eco3-route-top signoff-tops trunks eco1-trunks eco2-trunks eco3-trunks bench \
  eco1-bench eco2-bench eco3-bench eco1-on-release eco2-on-release eco3-on-release own-checks eco1-own-checks \
  eco2-own-checks eco3-own-checks
.PHONY: signoff $(addprefix signoff-step-,$(SIGNOFF_STEPS)) signoff-pfb_beam signoff-pfb_top trunks \
  signoff-pfb_beam_eco1 signoff-pfb_top_eco1 signoff-pfb_beam_eco2 signoff-pfb_top_eco2 signoff-pfb_beam_eco3 \
  signoff-pfb_top_eco3 signoff-beams signoff-tops
signoff:
	@mkdir -p $(BUILD)/signoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -20 $(BUILD)/signoff/$$step.log; \
	  fi; \
	  grep -h '^SIGNOFF ' $(BUILD)/signoff/$$step.log || true; \
	  echo "signoff: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/signoff/summary.txt; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
signoff-pfb_beam:
	signoff run signoff/pfb_beam.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_beam

signoff-pfb_top:
	signoff run signoff/pfb_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_top

signoff-pfb_beam_eco1:
	signoff run signoff/pfb_beam_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_beam_eco1

signoff-pfb_top_eco1:
	signoff run signoff/pfb_top_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_top_eco1

signoff-pfb_beam_eco2:
	signoff run signoff/pfb_beam_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_beam_eco2

signoff-pfb_top_eco2:
	signoff run signoff/pfb_top_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_top_eco2

signoff-pfb_beam_eco3:
	signoff run signoff/pfb_beam_eco3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_beam_eco3

signoff-pfb_top_eco3:
	signoff run signoff/pfb_top_eco3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pfb_top_eco3

# each level as released and after each ECO, side by side
# three sign-off runs at a time, since four of the top's DRC and timing sessions together
# come near the machine's 48 GB
signoff-beams:
	$(MAKE) --no-print-directory -j3 signoff-pfb_beam signoff-pfb_beam_eco1 signoff-pfb_beam_eco2 signoff-pfb_beam_eco3

signoff-tops:
	$(MAKE) --no-print-directory -j3 signoff-pfb_top signoff-pfb_top_eco1 signoff-pfb_top_eco2 signoff-pfb_top_eco3

# both levels' reports are written, whichever fails
trunks:
	@status=0; \
	$(MAKE) --no-print-directory pfb_beam-trunks || status=1; \
	$(MAKE) --no-print-directory pfb_top-trunks || status=1; \
	exit $$status

# constraints and taps of each level before routing
early: early-pfb_beam early-pfb_top
early-%: always
	$(MAKE) $(EARLY_$*)
	signoff run signoff/$*.toml --early $(EARLY_$*) --out $(BUILD)/early/$*

# testbench
bench:
	python3 scripts/run_bench.py

# continuous integration: every step runs, and the make fails if any of them failed
CI_STEPS := unit-tests unit-rtl signoff-function synth layout equivalence early floorplan eco1-unit-rtl eco1-signoff-function \
  eco2-unit-rtl eco2-signoff-function eco3-unit-rtl eco3-signoff-function
ci:
	@mkdir -p $(BUILD)/ci && rm -f $(BUILD)/ci/summary.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -40 $(BUILD)/ci/$$step.log; \
	  fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci-unit-tests:
	python3 -m pytest -q tests/model tests/flow

ci-unit-rtl: unit-rtl

ci-signoff-function:
	signoff run signoff/pfb_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff_function
# the ECO's patched copy: its unit testbenches, and sign-off's lock, design and bench checks
ci-eco1-unit-rtl: eco1-unit-rtl

ci-eco1-signoff-function: eco1-src
	signoff run signoff/pfb_beam_eco1.toml --only lock,design --out $(BUILD)/ci/signoff_beam_eco1
	signoff run signoff/pfb_top_eco1.toml --only lock,design,bench --out $(BUILD)/ci/signoff_top_eco1

# ECO 2's patched copy likewise
ci-eco2-unit-rtl: eco2-unit-rtl

ci-eco2-signoff-function: eco2-src
	signoff run signoff/pfb_beam_eco2.toml --only lock,design --out $(BUILD)/ci/signoff_beam_eco2
	signoff run signoff/pfb_top_eco2.toml --only lock,design,bench --out $(BUILD)/ci/signoff_top_eco2

# ECO 3's patched copy likewise
ci-eco3-unit-rtl: eco3-unit-rtl

ci-eco3-signoff-function: eco3-src
	signoff run signoff/pfb_beam_eco3.toml --only lock,design --out $(BUILD)/ci/signoff_beam_eco3
	signoff run signoff/pfb_top_eco3.toml --only lock,design,bench --out $(BUILD)/ci/signoff_top_eco3

ci-synth: synth cell-budget
ci-early: early

ci-layout: $(PLACED_BEAM).odb
ci-equivalence: $(BUILD)/equivalence/pfb_beam/passed $(BUILD)/equivalence/pfb_beam_placed/passed
ci-floorplan: $(PLACED_BEAM).odb
	$(MAKE) pfb_beam-check
