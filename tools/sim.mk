SIM_BUILD := $(BUILD)/tb
SIM_RTL_DIR ?= rtl
SIM_TB_DIR ?= tb
SIM_CELLS ?= sim/cells/icg_model.sv
SIM_DEFINES ?=
BENCH_DESIGN ?= design.json
SIM_FILES = $(wildcard $(SIM_RTL_DIR)/*.sv) $(wildcard sim/models/*.sv) $(SIM_CELLS) $(wildcard $(SIM_TB_DIR)/*.sv)
SIM_DEFINE_FLAGS = $(addprefix -D ,$(SIM_DEFINES))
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
	python3 -c 'import json, sys; runs = json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]; runs or sys.exit("$(BENCH_DESIGN) lists no bench run"); print("\n".join(runs))' \
	  > $(DEPTH_BUILD)/runs.txt || { echo "bench-depth: no run list from $(BENCH_DESIGN)"; exit 1; }; \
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
	    poppy sim -f $< $(SIM_DEFINE_FLAGS) -D NTS_TSI_DEPTH=$$depth --top nts_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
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

# Release 1.1's bench at each depth, on its patched copy.
.PHONY: eco-bench-depth reset-read-1.0

eco-bench-depth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory bench-depth SIM_RTL_DIR=$(ECO_SRC)/rtl SIM_TB_DIR=$(ECO_SRC)/tb \
	  SIM_CELLS="sim/cells/icg_model.sv sim/cells/tie_models.sv" SIM_DEFINES=NTS_ID_REGISTER \
	  BENCH_DESIGN=eco/$(ECO_NAME)/design.json SIM_BUILD=$(ECO_DIR)/tb

# Release 1.1's test=reset_read on release 1.0's RTL. It fails there, because release 1.0
# clears its response registers with rst_n, and stays as the record of that miss.
reset-read-1.0: $(ECO_SRC)/patched
	@mkdir -p $(ECO_DIR)/tb_1.0; log=$(ECO_DIR)/tb_1.0/reset_read.log; \
	poppy sim $(wildcard rtl/*.sv) $(wildcard sim/models/*.sv) sim/cells/icg_model.sv $(wildcard $(ECO_SRC)/tb/*.sv) \
	  --top nts_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(THREADS) \
	  +test=reset_read +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep -E '^FIGURE|BENCH' $$log | head -n 8; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH ERROR\|BENCH FAIL' $$log; then \
	  echo "pass  reset_read on release 1.0"; \
	else \
	  echo "FAIL  reset_read on release 1.0 (see $$log)"; exit 1; \
	fi

# Hand-written mutants of release 1.1's ID register and response path, each a patch in
# ECO_MUTANTS on the patched copy. Each runs test=regs and test=reset_read; a mutant is caught
# when at least one run fails, and a surviving mutant, a patch that does not apply or an
# empty list fails the target.
ECO_MUTANTS ?= tests/cases/id_mutants
ECO_MUTANT_TESTS = regs reset_read
MUTANT_SRC ?= $(ECO_SRC)
MUTANT_WORK ?= $(ECO_DIR)/mutants

.PHONY: eco-mutants revision-mutants

eco-mutants: $(MUTANT_SRC)/patched
	@work=$(MUTANT_WORK); rm -rf $$work; mkdir -p $$work; \
	caught=0; survived=0; broken=0; \
	for patch in $(wildcard $(ECO_MUTANTS)/*.patch); do \
	  name=$$(basename $$patch .patch); dir=$$work/$$name; mkdir -p $$dir; cp -r $(MUTANT_SRC)/rtl $$dir/; \
	  if ! patch -s -d $$dir -p1 --no-backup-if-mismatch < $$patch > $$dir/patch.log 2>&1; then \
	    echo "broken    $$name: the patch does not apply (see $$dir/patch.log)"; broken=$$((broken + 1)); continue; \
	  fi; \
	  failing=""; \
	  for test in $(ECO_MUTANT_TESTS); do \
	    log=$$dir/$$test.log; \
	    poppy sim $$dir/rtl/*.sv $(wildcard sim/models/*.sv) sim/cells/icg_model.sv sim/cells/tie_models.sv \
	      $(wildcard $(MUTANT_SRC)/tb/*.sv) -D NTS_ID_REGISTER --top nts_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	      --threads $(THREADS) --build-threads $(THREADS) +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	      < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH ERROR\|BENCH FAIL' $$log; then :; \
	    else failing="$$failing $$test"; fi; \
	  done; \
	  if [ -n "$$failing" ]; then echo "caught    $$name by$$failing"; caught=$$((caught + 1)); \
	  else echo "SURVIVED  $$name: every run passed"; survived=$$((survived + 1)); fi; \
	done; \
	echo "eco-mutants: $$caught caught, $$survived survived, $$broken broken"; \
	[ $$survived -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]

# the same runner on release 1.2's copy, with the mutants of its two changed revision bits
revision-mutants: $(REV_SRC)/patched
	$(MAKE) --no-print-directory eco-mutants MUTANT_SRC=$(REV_SRC) MUTANT_WORK=$(REV_DIR)/mutants \
	  ECO_MUTANTS=tests/cases/revision_mutants

# The empty queue bench on a release's copy, release 2.0's unless EMPTY_QUEUE_SRC names another, at
# each depth. Besides the flit checks it counts the edges of the 48 gated SRAM clocks, which must stay still in every idle window.
EMPTY_QUEUE_SRC ?= $(LP_SRC)
EMPTY_QUEUE_WORK ?= $(LP_DIR)/empty_queue
EMPTY_QUEUE_DEPTHS ?= 18 4 20
EMPTY_QUEUE_MUTANTS ?= tests/cases/empty_queue
EMPTY_QUEUE_RUN = poppy sim rtl/*.sv $(abspath $(wildcard sim/models/*.sv) sim/cells/icg_model.sv sim/cells/tie_models.sv \
  tests/empty_queue/empty_queue_tb.sv) --top empty_queue_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(THREADS)

.PHONY: empty-queue empty-queue-mutant

empty-queue: $(EMPTY_QUEUE_SRC)/patched
	@failed=0; \
	for depth in $(EMPTY_QUEUE_DEPTHS); do \
	  dir=$(EMPTY_QUEUE_WORK)/design_$$depth; rm -rf $$dir; mkdir -p $$dir; cp -r $(EMPTY_QUEUE_SRC)/rtl $$dir/; \
	  (cd $$dir && $(EMPTY_QUEUE_RUN) -D NTS_TSI_DEPTH=$$depth < /dev/null > sim.log 2>&1); status=$$?; \
	  echo "TSI_DEPTH $$depth"; \
	  grep '^EMPTY-QUEUE latency' $$dir/sim.log | awk '{print $$5}' | sort | uniq -c | sed 's/^/latency cycles: /'; \
	  grep -E '^EMPTY-QUEUE (idle|windows|busy) ' $$dir/sim.log; \
	  tail -n 1 $$dir/sim.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $$dir/sim.log)" = "EMPTY-QUEUE PASS" ] || failed=1; \
	done; \
	exit $$failed

# Every patch in EMPTY_QUEUE_MUTANTS on its own copy, with assertions off. A mutant is caught when
# the bench exits non-zero with a FAIL verdict, and a surviving mutant, a patch that does not
# apply or an empty list fails the target.
empty-queue-mutant: $(EMPTY_QUEUE_SRC)/patched
	@caught=0; survived=0; broken=0; \
	for patch in $(wildcard $(EMPTY_QUEUE_MUTANTS)/*.patch); do \
	  name=$$(basename $$patch .patch); dir=$(EMPTY_QUEUE_WORK)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  cp -r $(EMPTY_QUEUE_SRC)/rtl $$dir/; \
	  if ! patch -s -d $$dir -p1 --no-backup-if-mismatch < $$patch > $$dir/patch.log 2>&1; then \
	    echo "broken    $$name: the patch does not apply (see $$dir/patch.log)"; broken=$$((broken + 1)); continue; \
	  fi; \
	  (cd $$dir && $(EMPTY_QUEUE_RUN) --no-assert < /dev/null > sim.log 2>&1); status=$$?; \
	  if [ $$status -ne 0 ] && tail -n 1 $$dir/sim.log | grep -q '^EMPTY-QUEUE FAIL: '; then \
	    echo "caught    $$name: $$(tail -n 1 $$dir/sim.log)"; caught=$$((caught + 1)); \
	  else \
	    echo "SURVIVED  $$name: $$(tail -n 1 $$dir/sim.log)"; survived=$$((survived + 1)); \
	  fi; \
	done; \
	echo "empty-queue-mutant: $$caught caught, $$survived survived, $$broken broken"; \
	[ $$survived -eq 0 ] && [ $$broken -eq 0 ] && [ $$caught -gt 0 ]
