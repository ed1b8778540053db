SIMULATOR ?= poppy
XCHECK_SEED ?= 1
XCHECK_TIMEOUT ?= 900
XCHECK_RTL_LIST ?= tests/xcheck/rtl.f
XCHECK_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_SRAM_MODELS := $(foreach file,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT)/sg13g2_sram/verilog/$(file).v)

# a run passes on exit 0 with the bench's own verdict in its log
define xcheck_verdict
	status=$$?; grep -E '^(INFO|ERROR|XCHECK)' $(1) | head -12; test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(CHECKS)/xcheck
	@timeout $(XCHECK_TIMEOUT) $(SIMULATOR) sim -f $(XCHECK_RTL_LIST) tests/xcheck/tb_xcheck.sv --top tb_xcheck \
	  --seed $(XCHECK_SEED) > $(CHECKS)/xcheck/rtl.log 2>&1; \
	$(call xcheck_verdict,$(CHECKS)/xcheck/rtl.log)

# the netlist runs with the kit's cell models and no timing
xcheck-netlist: $(XCHECK_NETLISTS)
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' -DFUNCTIONAL $(XCHECK_CELL_MODELS) $(XCHECK_SRAM_MODELS) $(XCHECK_NETLISTS) > $(CHECKS)/xcheck/netlist.f
	@timeout $(XCHECK_TIMEOUT) $(SIMULATOR) sim -f $(CHECKS)/xcheck/netlist.f tests/xcheck/tb_xcheck.sv --top tb_xcheck \
	  --seed $(XCHECK_SEED) -nospecify --threads $(THREADS) > $(CHECKS)/xcheck/netlist.log 2>&1; \
	$(call xcheck_verdict,$(CHECKS)/xcheck/netlist.log)
