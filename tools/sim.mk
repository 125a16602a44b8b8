SIM_BUILD := $(BUILD)/tb
SIM_FILES = $(wildcard rtl/*.sv) $(wildcard sim/models/*.sv) sim/cells/icg_model.sv $(wildcard tb/*.sv)
SIM_TESTS := workload latency full_static packet_flows packet_cases static_cases step_sync regs reset_switch reset_apb
SIM_PERIOD_NS ?= 0.714
SIM_SEED ?= 1

.PHONY: sim sim-verilator

$(SIM_BUILD)/files.f: $(SIM_FILES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) > $@

# a run passes on exit status 0 with BENCH PASS as its verdict and no BENCH ERROR
define sim_verdict
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH ERROR\|BENCH FAIL' $$log; then \
	  echo "pass  $$test  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
	  echo "FAIL  $$test  (see $$log)"; failed=1; \
	fi
endef

sim: $(SIM_BUILD)/files.f
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_BUILD)/poppy_$$test.log; \
	  poppy sim -f $< --top nts_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(THREADS) \
	    +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(sim_verdict); \
	done; \
	exit $$failed

$(SIM_BUILD)/verilator/nts_tb: $(SIM_FILES)
	verilator --binary --timing -j $(THREADS) --top-module nts_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(SIM_BUILD)/verilator -o nts_tb $(SIM_FILES) > $(SIM_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(SIM_BUILD)/verilator_build.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/nts_tb
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_BUILD)/verilator_$$test.log; \
	  $< +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(sim_verdict); \
	done; \
	exit $$failed

# every run of design.json's bench list and test=full_step, at each depth
BENCH_DEPTHS ?= 4 18 20
DEPTH_BUILD := $(SIM_BUILD)/depth
DEPTH_EXTRA_RUNS := +test=full_step +seed=1

.PHONY: bench-depth

bench-depth: $(SIM_BUILD)/files.f
	@mkdir -p $(DEPTH_BUILD); \
	python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; runs or sys.exit("design.json lists no bench run"); print("\n".join(runs))' \
	  > $(DEPTH_BUILD)/runs.txt || { echo "bench-depth: no run list from design.json"; exit 1; }; \
	echo '$(DEPTH_EXTRA_RUNS)' >> $(DEPTH_BUILD)/runs.txt; \
	summary=$(DEPTH_BUILD)/summary.txt; : > $$summary; \
	passed=0; failed=0; \
	for depth in $(BENCH_DEPTHS); do \
	  mkdir -p $(DEPTH_BUILD)/$$depth; \
	  printf '\nTSI_DEPTH %s\n%-26s %-8s %8s  %s\n' $$depth run verdict seconds figures | tee -a $$summary; \
	  while read -r args; do \
	    name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	    log=$(DEPTH_BUILD)/$$depth/$$name.log; \
	    start=$$(date +%s.%N); \
	    poppy sim -f $< -D NTS_TSI_DEPTH=$$depth --top nts_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	      --threads $(THREADS) --build-threads $(THREADS) $$args +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH ERROR\|BENCH FAIL' $$log; then \
	      verdict=pass; passed=$$((passed + 1)); \
	    else \
	      verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    figures=$$(grep '^FIGURE' $$log | awk '{printf "%s %s  ", $$2, $$3}'); \
	    printf '%-26s %-8s %8s  %s\n' $$name $$verdict $$seconds "$$figures" | tee -a $$summary; \
	    [ $$verdict = pass ] || echo "  see $$log" | tee -a $$summary; \
	  done < $(DEPTH_BUILD)/runs.txt; \
	done; \
	echo "bench-depth: $$passed passed, $$failed failed" | tee -a $$summary; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
