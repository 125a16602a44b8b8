include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks
CHECKS_INPUT := $(CHECKS_DIR)/input
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PYTHON_EXE ?= python3
MEMORY_MODELS := sim/models/fakeram_256x64.sv sim/models/fakeregfile_128x64.sv

.PHONY: scan-shift xcheck check-layout

# The layout can be rerun while a check reads it, so every check works on copies.
# The copies are taken afresh on every run and never remake the layout, because a build
# copied with new file dates would otherwise start the layout stages again. make finish
# brings the layout up to date first, as make signoff does.
$(CHECKS_INPUT)/%: FORCE
	mkdir -p $(CHECKS_INPUT)
	cp -p $(PNR_DIR)/$* $@

FORCE:

scan-shift: $(CHECKS_INPUT)/6_final.v $(CHECKS_INPUT)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(CHECKS_INPUT)/6_final.v --chains $(CHECKS_INPUT)/scan_chains.txt \
	  --kit-verilog $(KIT_VERILOG) --memories $(MEMORY_MODELS) --testbench tests/scan/scan_tb.sv \
	  --include tests --work $(CHECKS_DIR)/scan --simulator "$(SIM_GATES)"

XCHECK_RTL ?= $(wildcard rtl/*.sv)

xcheck: $(CHECKS_INPUT)/6_final.v
	python3 scripts/xcheck.py --rtl $(XCHECK_RTL) --memories $(MEMORY_MODELS) \
	  --clock-gate sim/cells/icg_model.sv --testbench tests/xcheck/xcheck_tb.sv --include tests \
	  --netlist $(CHECKS_INPUT)/6_final.v --kit-verilog $(KIT_VERILOG) --work $(CHECKS_DIR)/xcheck \
	  --rtl-simulator "$(SIM_RTL)" --gate-simulator "$(SIM_GATES)"

LAYOUT_LOG = $(CHECKS_DIR)/layout/check_layout.log
PORT_HOLD_LOG = $(CHECKS_DIR)/layout/check_port_hold.log

check-layout: $(CHECKS_INPUT)/6_final.odb $(CHECKS_INPUT)/6_final.spef $(CHECKS_INPUT)/6_final.gds
	@mkdir -p $(CHECKS_DIR)/layout; status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(CHECKS_INPUT)/6_final.odb CHECK_SPEF=$(CHECKS_INPUT)/6_final.spef \
	  SDC_FILE=constraints/nts_func.sdc SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) scripts/check_layout.tcl > $(LAYOUT_LOG) 2>&1 || status=1; \
	grep -E '^(slvt|utilization|clk|pclk|stripes|FAIL)' $(LAYOUT_LOG); \
	if ! grep '^CHECK-LAYOUT' $(LAYOUT_LOG); then \
	  echo "CHECK-LAYOUT FAIL: the script stopped early (see $(LAYOUT_LOG))"; status=1; \
	fi; \
	grep -q '^CHECK-LAYOUT PASS' $(LAYOUT_LOG) || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(CHECKS_INPUT)/6_final.odb CHECK_SPEF=$(CHECKS_INPUT)/6_final.spef \
	  SDC_FILE=constraints/nts_func.sdc SIGNOFF_MODE=func SIGNOFF_ROLE=fast \
	  $(PNR) scripts/check_port_hold.tcl > $(PORT_HOLD_LOG) 2>&1 || status=1; \
	grep -E '^(clk|pclk) port hold|^FAIL' $(PORT_HOLD_LOG); \
	grep '^CHECK-PORT-HOLD' $(PORT_HOLD_LOG) || { echo "CHECK-PORT-HOLD FAIL: the script stopped early (see $(PORT_HOLD_LOG))"; status=1; }; \
	grep -q '^CHECK-PORT-HOLD PASS' $(PORT_HOLD_LOG) || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_INPUT)/6_final.gds --layer-properties $(KIT_LAYERS) || status=1; \
	exit $$status
