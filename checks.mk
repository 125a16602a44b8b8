include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks
CHECKS_INPUT := $(CHECKS_DIR)/input
# the layout folder that the checks copy from; release 1.1 names its own here
CHECKS_FROM ?= $(PNR_DIR)
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PYTHON_EXE ?= python3
MEMORY_MODELS := sim/models/fakeram_256x64.sv sim/models/fakeregfile_128x64.sv

.PHONY: scan-shift xcheck check-layout check-port-hold

# The layout can be rerun while a check reads it, so every check works on copies.
# The copies are taken afresh on every run and never remake the layout, because a build
# copied with new file dates would otherwise start the layout stages again. make finish
# brings the layout up to date first, as make signoff does.
$(CHECKS_INPUT)/%: FORCE
	mkdir -p $(CHECKS_INPUT)
	cp -p $(CHECKS_FROM)/$* $@

$(CHECKS_INPUT)/signoff/%: FORCE
	mkdir -p $(dir $@)
	cp -p $(FLAT_RUN)/$* $@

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
CHECK_LAYOUT_SDC ?= constraints/nts_func.sdc
PORT_HOLD_LOG = $(CHECKS_DIR)/layout/check_port_hold.log

check-layout: $(CHECKS_INPUT)/6_final.odb $(CHECKS_INPUT)/6_final.spef $(CHECKS_INPUT)/6_final.gds
	@mkdir -p $(CHECKS_DIR)/layout; status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(CHECKS_INPUT)/6_final.odb CHECK_SPEF=$(CHECKS_INPUT)/6_final.spef \
	  SDC_FILE=$(CHECK_LAYOUT_SDC) SIGNOFF_MODE=func SIGNOFF_ROLE=slow $(if $(CHECK_SPARE_GROUPS),CHECK_SPARE_GROUPS=$(CHECK_SPARE_GROUPS)) \
	  $(if $(CHECK_SPARE_LIMITS),CHECK_SPARE_LIMITS="$(CHECK_SPARE_LIMITS)") \
	  $(PNR) scripts/check_layout.tcl > $(LAYOUT_LOG) 2>&1 || status=1; \
	grep -E '^(slvt|utilization|clk|pclk|stripes|spare|FAIL)' $(LAYOUT_LOG); \
	if ! grep '^CHECK-LAYOUT' $(LAYOUT_LOG); then \
	  echo "CHECK-LAYOUT FAIL: the script stopped early (see $(LAYOUT_LOG))"; status=1; \
	fi; \
	grep -q '^CHECK-LAYOUT PASS' $(LAYOUT_LOG) || status=1; \
	$(MAKE) --no-print-directory check-port-hold || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_INPUT)/6_final.gds --layer-properties $(KIT_LAYERS) || status=1; \
	exit $$status

# port hold at the fast corner
# Where a sign-off run exists, the check reads its layout and FF extraction, which $(PNR) cannot open (its database
# schema is older), so openroad runs it. The flow's extraction read these gaps above sign-off's on release 1.0, and the
# check prints them beside its figures when it has only the flow's.
FLOW_EXTRACTION_GAP = clk 1.3 pclk 3.2
SIGNOFF_LAYOUT = $(wildcard $(FLAT_RUN)/layout/final.odb)

ifneq ($(SIGNOFF_LAYOUT),)
check-port-hold: $(CHECKS_INPUT)/signoff/layout/final.odb $(CHECKS_INPUT)/signoff/parasitics/FF.spef
check-port-hold: PORT_HOLD_ENV = CHECK_DB=$(CHECKS_INPUT)/signoff/layout/final.odb \
  CHECK_SPEF=$(CHECKS_INPUT)/signoff/parasitics/FF.spef CHECK_EXTRACTION="sign-off $(FLAT_RUN)/parasitics/FF.spef"
check-port-hold: PORT_HOLD_TOOL = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
else
check-port-hold: $(CHECKS_INPUT)/6_final.odb $(CHECKS_INPUT)/6_final.spef
check-port-hold: PORT_HOLD_ENV = CHECK_DB=$(CHECKS_INPUT)/6_final.odb CHECK_SPEF=$(CHECKS_INPUT)/6_final.spef \
  CHECK_EXTRACTION="flow $(CHECKS_FROM)/6_final.spef" CHECK_EXTRACTION_GAP="$(FLOW_EXTRACTION_GAP)"
check-port-hold: PORT_HOLD_TOOL = $(PNR)
endif

PORT_HOLD_SDC ?= constraints/nts_func.sdc

check-port-hold:
	@mkdir -p $(CHECKS_DIR)/layout; status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PORT_HOLD_ENV) SDC_FILE=$(PORT_HOLD_SDC) SIGNOFF_MODE=func SIGNOFF_ROLE=fast \
	  $(PORT_HOLD_TOOL) scripts/check_port_hold.tcl > $(PORT_HOLD_LOG) 2>&1 || status=1; \
	grep -E '^extraction|^(clk|pclk) port hold|^FAIL' $(PORT_HOLD_LOG); \
	grep '^CHECK-PORT-HOLD' $(PORT_HOLD_LOG) || { echo "CHECK-PORT-HOLD FAIL: the script stopped early (see $(PORT_HOLD_LOG))"; status=1; }; \
	grep -q '^CHECK-PORT-HOLD PASS' $(PORT_HOLD_LOG) || status=1; \
	exit $$status
