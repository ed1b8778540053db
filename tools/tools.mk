SYNTH := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQUIV := eqcheck
THREADS := 4

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# cells left to the layout: clock gates only where the RTL places them, scan flops from the
# scan swap, delay cells for hold repair, and no three-state or latch cells
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
SYNTH_EFFORT := medium

# synthesis of level $(1): $(1)_FILES, _SDC, _LIBS, _PARAMETERS and _BLACKBOXES come from the Makefile
define synthesis_rule
$(BUILD)/synth/$(1)/inputs.sha256: always
	$$(call content_stamp,$$($(1)_FILES) $$($(1)_SDC) $$(GRADE) tools/synth.tcl $$($(1)_LIBS) $$(SYNTH_LEFS),\
	  $$(SYNTH_VERSION) $$(SYNTH_EFFORT) $$(SYNTH_DONT_USE) $$($(1)_PARAMETERS) $$($(1)_BLACKBOXES))

$(BUILD)/synth/$(1)/$(1).v: $(BUILD)/synth/$(1)/inputs.sha256
	@rm -rf $$@ $$(@D)/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_THREADS=$$(THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_FILES='$$($(1)_FILES)' SYNTH_SDC=$$($(1)_SDC) SYNTH_LIBS='$$($(1)_LIBS)' SYNTH_LEFS='$$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' SYNTH_PARAMETERS='$$($(1)_PARAMETERS)' SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	  $$(SYNTH) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@grep -E '^(Warning|Note): \[(FLOW-040|FLOW-046|SDC-0|OUT-0|SV-276|MAP-008)' $$(@D)/synth.log || true
	python3 scripts/cell_counts.py $$@ --top $(1) --depth 3 --liberty $$(firstword $$($(1)_LIBS)) > $$(@D)/cell_counts.tsv
endef

# a placed database is read back by the placer, which alone reads its own format, to give
# the netlist that the equivalence check takes.
$(BUILD)/layout/%.v: $(BUILD)/layout/%.odb
	LAYOUT_ODB=$< LAYOUT_NETLIST=$@ $(PNR) -no_init -exit tools/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# equivalence of netlist $(3) of level $(1) with the RTL, as check $(2). The checker refuses
# paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below. The scan outputs are taken off both sides and scan_en is held at 0.
define equivalence_rule
$(BUILD)/equivalence/$(2)/inputs.sha256: always $(3)
	$$(call content_stamp,$(3) $$($(1)_FILES) $$($(1)_LIBS) tools/eqcheck_job.py,\
	  $$(SYNTH_VERSION) $$(EQUIV_VERSION) $$($(1)_PARAMETERS) $$($(1)_CLOCKS))

$(BUILD)/equivalence/$(2)/passed: $(BUILD)/equivalence/$(2)/inputs.sha256 $(3)
	@rm -rf $$(@D)/in $$@ && mkdir -p $$(@D)/in
	$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$($(1)_LIBS)) $$(addprefix -G ,$$($(1)_PARAMETERS)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) --remove-port scan_out --findings $$(@D)/in/ref.findings \
	  -o $$(@D)/in/ref.v $$($(1)_FILES) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }
	cp -r $$(BUILD)/synth/$(1)/stages $$(@D)/in/stages
	python3 tools/eqcheck_job.py --top $(1) --netlist $(3) --folder $$(@D) --remove-port scan_out \
	  --clock $$($(1)_CLOCKS) --constant scan_en=0 --liberty $$($(1)_LIBS) --threads $$(THREADS)
	cd $$$$(realpath $$(@D)) && $$(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; exit $$$$status
	@touch $$@
endef

# equivalence of netlist $(4) of level $(1) with its netlist $(3), as check $(2); the two
# checks together prove a layout's netlist equal to the RTL. $(5) adds the views of blocks
# that both netlists hold, compared at their pins.
define netlist_equivalence_rule
$(BUILD)/equivalence/$(2)/inputs.sha256: always $(3) $(4)
	$$(call content_stamp,$(3) $(4) $$($(1)_LIBS) $(5) tools/eqcheck_job.py,$$(EQUIV_VERSION) $$($(1)_CLOCKS))

$(BUILD)/equivalence/$(2)/passed: $(BUILD)/equivalence/$(2)/inputs.sha256 $(3) $(4)
	@rm -rf $$(@D)/in $$@ && mkdir -p $$(@D)/in
	python3 tools/eqcheck_job.py --top $(1) --golden $(3) --netlist $(4) --folder $$(@D) --remove-port scan_out \
	  --clock $$($(1)_CLOCKS) --constant scan_en=0 --liberty $$($(1)_LIBS) $(5) --threads $$(THREADS)
	cd $$$$(realpath $$(@D)) && $$(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; exit $$$$status
	@touch $$@
endef
