# Release 2.0, the power recovery: a new layout from release 1.2's RTL with the SRAM clock
# gates and register gating of its own patch. The flow is the same as release 1.0's, with
# the variant's placement and clock tree steps, in a folder of its own.
LP_PNR_DIR := $(LP_DIR)/nts
LP_VIEWS_DIR = $(LP_PNR_DIR)/views
LP_PATCHES = $(REV_PATCHES) low_power/rtl.patch low_power/tb.patch
# Its views are written from OpenROAD's extraction of the routed DEF, which is the one that
# flat timing at sign-off reads (see flow/extract.tcl).
LP_FLOW = $(MAKE) --no-print-directory PNR_DIR=$(LP_PNR_DIR) NETLIST=$(LP_SYNTH_DIR)/nts.v FLOW_VARIANT=low_power \
  VIEWS_SPEF=$(LP_PNR_DIR)/6_final_openrcx.spef

.PHONY: low-power low-power-src low-power-synth low-power-place low-power-route low-power-views low-power-committed-views \
	low-power-views-together

low-power-src: $(LP_SRC)/patched

$(LP_SRC)/patched: $(LP_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

low-power-synth: $(LP_SYNTH_DIR)/nts.v

low-power-place: $(LP_SYNTH_DIR)/nts.v
	$(LP_FLOW) place

low-power-route: $(LP_SYNTH_DIR)/nts.v
	$(LP_FLOW) route

low-power: $(LP_SYNTH_DIR)/nts.v
	$(LP_FLOW) finish

low-power-views: low-power
	$(LP_FLOW) views

# release 2.0's fast view written with both corners in one session, against its own
low-power-views-together: low-power-views
	$(LP_FLOW) views-together

# committed copies of release 2.0's abstract and timing views
LP_COMMITTED_VIEWS = views/low_power/nts.lef views/low_power/nts_slow.lib views/low_power/nts_fast.lib

low-power-committed-views: low-power-views
	mkdir -p views/low_power
	for view in $(notdir $(LP_COMMITTED_VIEWS)); do cp $(LP_VIEWS_DIR)/$$view views/low_power/$$view || exit 1; done

# the abstract keeps release 1.2's outline and pins, so that the block drops into the same place
LP_ABSTRACT ?= views/low_power/nts.lef

.PHONY: compare-abstract
compare-abstract: scripts/compare_abstract.py scripts/lef_abstract.py
	python3 scripts/compare_abstract.py $(LP_ABSTRACT) views/$(REV_NAME)/nts.lef

# the project's own checks on the release 2.0 layout
LP_FLAT_RUN = $(BUILD)/signoff/nts_low_power

.PHONY: low-power-checks low-power-timing-checks low-power-read-views signoff-2.0

low-power-checks: low-power $(LP_SRC)/patched
	@status=0; \
	for check in scan-shift xcheck check-layout; do \
	  $(MAKE) --no-print-directory $$check CHECKS_FROM=$(LP_PNR_DIR) CHECKS_DIR=$(LP_DIR)/checks FLAT_RUN=$(LP_FLAT_RUN) CHECK_SPARE_GROUPS=60 \
	    XCHECK_RTL='$(LP_SRC)/rtl/*.sv sim/cells/tie_models.sv' || { echo "make low-power-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

low-power-timing-checks:
	$(MAKE) --no-print-directory output-reading capture-timing FLAT_RUN=$(LP_FLAT_RUN) \
	  TIMING_CHECKS_DIR=$(LP_DIR)/timing_checks

low-power-read-views:
	$(MAKE) --no-print-directory read-views FLAT_RUN=$(LP_FLAT_RUN) READ_VIEWS_DIR=$(LP_DIR)/read_views \
	  READ_VIEWS_FROM=views/low_power

# release 2.0's whole sign-off under its own configuration, its own checks, and the earlier
# releases' layouts against their MD5s
signoff-2.0: low-power low-power-views
	@status=0; \
	signoff run signoff/nts_low_power.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in empty-queue empty-queue-mutant low-power-checks low-power-timing-checks low-power-read-views \
	    compare-abstract duty-netlist layout-md5; do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff-2.0: $$target failed"; status=1; }; \
	done; \
	exit $$status

# release 2.0 picture, SRAM clock gates marked
.PHONY: low-power-picture
low-power-picture: doc/images/layout_release_2.0.png

$(LP_PNR_DIR)/route_marked.png: scripts/picture.tcl $(LP_PNR_DIR)/6_final.def
	mkdir -p $(LP_PNR_DIR)/logs
	PICTURE_DEF=$(LP_PNR_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_MARK_CELLS='*u_slot_ram.u_clock_gate.u_icg *u_voq_ram.u_read_gate.u_icg *u_voq_ram.u_write_gate.u_icg' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit scripts/picture.tcl > $(LP_PNR_DIR)/logs/route_picture.log 2>&1 \
	  || { tail -n 20 $(LP_PNR_DIR)/logs/route_picture.log; exit 1; }
	grep '^picture:' $(LP_PNR_DIR)/logs/route_picture.log

doc/images/layout_release_2.0.png: $(LP_PNR_DIR)/route_marked.png
	cp $< $@

picture: doc/images/layout_release_2.0.png

# SRAM clock duty of release 2.0, or of the copy and netlist that DUTY_SRC and DUTY_NETLIST name, on
# the power workload, per phase of the bench and over the third schedule's measurement window
DUTY_DIR ?= $(LP_DIR)/duty
DUTY_SRC ?= $(LP_SRC)
DUTY_NETLIST ?= $(LP_PNR_DIR)/6_final.v
DUTY_RUN ?= +test=workload +seed=1 +pclk_period_ns=10 +period_ns=0.714
DUTY_WINDOW_NS ?= 28416.308 29558.708
DUTY_ARGS = --memories $(MEMORY_MODELS) --testbench $(DUTY_SRC)/tb/nts_model.sv $(DUTY_SRC)/tb/nts_tb.sv \
  --monitor tests/duty/duty_monitor.sv --define NTS_ID_REGISTER --plusargs "$(DUTY_RUN)" --window $(DUTY_WINDOW_NS)

.PHONY: duty-netlist duty-rtl

# The netlist is copied before the run, because the layout can be rerun while the simulation reads it.
duty-netlist: $(DUTY_SRC)/patched
	mkdir -p $(DUTY_DIR)/input
	cp -p $(DUTY_NETLIST) $(DUTY_DIR)/input/6_final.v
	python3 scripts/sram_duty.py --netlist $(DUTY_DIR)/input/6_final.v --kit-verilog $(KIT_VERILOG) $(DUTY_ARGS) \
	  --simulator "$(SIM_GATES)" --work $(DUTY_DIR)/netlist

duty-rtl: $(DUTY_SRC)/patched
	python3 scripts/sram_duty.py --rtl $(DUTY_SRC)/rtl/*.sv --cells sim/cells/icg_model.sv sim/cells/tie_models.sv \
	  $(DUTY_ARGS) --simulator "$(SIM_RTL)" --work $(DUTY_DIR)/rtl

# release 2.0's routed DEF is among the layouts held to their MD5s
layout-md5: low-power
