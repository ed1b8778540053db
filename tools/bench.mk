POPPY ?= poppy
BENCH_SEED ?= 1
BENCH_RUNS ?= $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))'))
BENCH_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_POPPY := $(BUILD)/bench/poppy

# the testbench in the simulator, each run from the project's root with the same plusargs as in Verilator
.PHONY: bench-poppy
bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))

bench-poppy-%:
	@mkdir -p $(BENCH_POPPY)
	@$(POPPY) sim -f tb/files.f --top tb_pfb_top --seed $(BENCH_SEED) --timescale 1ns/1ps -DFUNCTIONAL \
	  --threads 4 --build-threads 4 --cache $(BENCH_POPPY)/cache +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_POPPY)/$*.log 2>&1; \
	status=$$?; grep -E '^(ERROR|FIGURE|BENCH)' $(BENCH_POPPY)/$*.log | head -12; \
	test $$status -eq 0 && test "$$(tail -n 1 $(BENCH_POPPY)/$*.log)" = "BENCH PASS"
