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
