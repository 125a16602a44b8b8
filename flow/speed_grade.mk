# Release 3.0, the 1.5625 GHz speed grade: release 2.0's RTL with its own patch, at a clk
# period of 640 ps, in a folder of its own. It reads the nts_speed_grade constraints,
# which set the period and the crossing bound and then read release 2.0's files.
SG_PNR_DIR := $(SG_DIR)/nts
SG_VIEWS_DIR = $(SG_PNR_DIR)/views
SG_SDC_DIR = constraints
SG_PATCHES = $(LP_PATCHES) speed_grade/rtl.patch speed_grade/tb.patch
SG_FLOW = $(MAKE) --no-print-directory PNR_DIR=$(SG_PNR_DIR) NETLIST=$(SG_SYNTH_DIR)/nts.v FLOW_VARIANT=speed_grade \
  SDC_FILE=$(SG_SDC_DIR)/nts_speed_grade_func.sdc SHIFT_SDC_FILE=$(SG_SDC_DIR)/nts_speed_grade_shift.sdc \
  ROUTE_SPEF=$(SG_PNR_DIR)/5_route_openrcx.spef FINAL_SPEF=$(SG_PNR_DIR)/6_final_openrcx.spef VIEWS_SPEF=$(SG_PNR_DIR)/6_final_openrcx.spef

.PHONY: speed-grade speed-grade-src speed-grade-synth speed-grade-place speed-grade-cts speed-grade-groute \
	speed-grade-route speed-grade-views speed-grade-committed-views

speed-grade-src: $(SG_SRC)/patched

$(SG_SRC)/patched: $(SG_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(SG_SRC) && mkdir -p $(SG_SRC)
	cp -r rtl tb $(SG_SRC)/
	for patch in $(SG_PATCHES); do patch -s -d $(SG_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

speed-grade-synth: $(SG_SYNTH_DIR)/nts.v

speed-grade-place: $(SG_SYNTH_DIR)/nts.v
	$(SG_FLOW) place

speed-grade-cts: $(SG_SYNTH_DIR)/nts.v
	$(SG_FLOW) cts

speed-grade-groute: $(SG_SYNTH_DIR)/nts.v
	$(SG_FLOW) $(SG_PNR_DIR)/4_groute.odb

speed-grade-route: $(SG_SYNTH_DIR)/nts.v
	$(SG_FLOW) route

speed-grade: $(SG_SYNTH_DIR)/nts.v
	$(SG_FLOW) finish

speed-grade-views: speed-grade
	$(SG_FLOW) views

# committed copies of release 3.0's abstract and timing views
SG_COMMITTED_VIEWS = views/speed_grade/nts.lef views/speed_grade/nts_slow.lib views/speed_grade/nts_fast.lib

speed-grade-committed-views: speed-grade-views
	mkdir -p views/speed_grade
	for view in $(notdir $(SG_COMMITTED_VIEWS)); do cp $(SG_VIEWS_DIR)/$$view views/speed_grade/$$view || exit 1; done

# the abstract keeps release 2.0's outline and pins, so that both speed grades share the chip floorplan
SG_ABSTRACT ?= views/speed_grade/nts.lef

.PHONY: speed-grade-compare-abstract
speed-grade-compare-abstract: scripts/compare_abstract.py scripts/lef_abstract.py
	python3 scripts/compare_abstract.py $(SG_ABSTRACT) views/low_power/nts.lef

# the project's own checks on the release 3.0 layout, with its own constraints
SG_FLAT_RUN = $(BUILD)/signoff/nts_speed_grade
SG_SPARE_GROUPS ?= 216
SG_SPARE_LIMITS ?= 12.5 45 25
SG_CHECK_SDC = CHECK_LAYOUT_SDC=$(SG_SDC_DIR)/nts_speed_grade_func.sdc PORT_HOLD_SDC=$(SG_SDC_DIR)/nts_speed_grade_func.sdc

.PHONY: speed-grade-checks speed-grade-timing-checks speed-grade-read-views speed-grade-empty-queue speed-grade-duty \
	speed-grade-benches signoff-3.0

speed-grade-checks: speed-grade $(SG_SRC)/patched
	@status=0; \
	for check in scan-shift xcheck check-layout; do \
	  $(MAKE) --no-print-directory $$check CHECKS_FROM=$(SG_PNR_DIR) CHECKS_DIR=$(SG_DIR)/checks FLAT_RUN=$(SG_FLAT_RUN) \
	    CHECK_SPARE_GROUPS=$(SG_SPARE_GROUPS) CHECK_SPARE_LIMITS='$(SG_SPARE_LIMITS)' $(SG_CHECK_SDC) XCHECK_RTL='$(SG_SRC)/rtl/*.sv sim/cells/tie_models.sv' \
	    || { echo "make speed-grade-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

speed-grade-timing-checks:
	$(MAKE) --no-print-directory output-reading capture-timing FLAT_RUN=$(SG_FLAT_RUN) TIMING_CHECKS_DIR=$(SG_DIR)/timing_checks \
	  READING_SDC=$(SG_SDC_DIR)/nts_speed_grade_func.sdc CAPTURE_SDC=$(SG_SDC_DIR)/nts_speed_grade_capture.sdc

speed-grade-read-views:
	$(MAKE) --no-print-directory read-views FLAT_RUN=$(SG_FLAT_RUN) READ_VIEWS_DIR=$(SG_DIR)/read_views \
	  READ_VIEWS_FROM=views/speed_grade READ_VIEWS_PERIOD=640 REFERENCE_SDC=$(SG_SDC_DIR)/nts_speed_grade_func.sdc

SG_EMPTY_QUEUE_MUTANTS ?= tests/cases/empty_queue

speed-grade-empty-queue:
	@status=0; \
	for target in empty-queue empty-queue-mutant; do \
	  $(MAKE) --no-print-directory $$target EMPTY_QUEUE_SRC=$(SG_SRC) EMPTY_QUEUE_WORK=$(SG_DIR)/empty_queue \
	    EMPTY_QUEUE_MUTANTS=$(SG_EMPTY_QUEUE_MUTANTS) || status=1; \
	done; \
	exit $$status

# the credit field and the input unit against release 2.0's, on release 3.0's copy
speed-grade-benches: $(SG_SRC)/patched $(LP_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory credit-check CREDIT_RTL_DIR=$(SG_SRC)/rtl CREDIT_TB_DIR=$(SG_SRC)/tb \
	  CREDIT_WORK=$(SG_DIR)/credit || status=1; \
	for target in input-lockstep input-lockstep-broken; do \
	  $(MAKE) --no-print-directory $$target LOCKSTEP_BASE_DIR=$(LP_SRC)/rtl LOCKSTEP_NEW_DIR=$(SG_SRC)/rtl \
	    LOCKSTEP_WORK=$(SG_DIR)/input_lockstep || status=1; \
	done; \
	exit $$status

# SRAM clock duty of both layouts on the 640 ps run, over its third schedule's window
SG_DUTY_RUN = +test=workload +seed=1 +pclk_period_ns=10 +period_ns=0.640
SG_DUTY_WINDOW_NS = 28686.560 29710.560

speed-grade-duty: speed-grade low-power
	@status=0; \
	$(MAKE) --no-print-directory duty-netlist DUTY_DIR=$(SG_DIR)/duty DUTY_SRC=$(SG_SRC) DUTY_NETLIST=$(SG_PNR_DIR)/6_final.v \
	  DUTY_RUN='$(SG_DUTY_RUN)' DUTY_WINDOW_NS='$(SG_DUTY_WINDOW_NS)' || status=1; \
	$(MAKE) --no-print-directory duty-netlist DUTY_DIR=$(LP_DIR)/duty_640 DUTY_SRC=$(LP_SRC) DUTY_NETLIST=$(LP_PNR_DIR)/6_final.v \
	  DUTY_RUN='$(SG_DUTY_RUN)' DUTY_WINDOW_NS='$(SG_DUTY_WINDOW_NS)' || status=1; \
	exit $$status

# release 3.0's whole sign-off under its own configuration, its own checks, and the earlier
# releases' layouts against their MD5s
SG_OWN_CHECKS = speed-grade-empty-queue speed-grade-benches speed-grade-checks speed-grade-timing-checks speed-grade-read-views \
  speed-grade-compare-abstract speed-grade-duty layout-md5

signoff-3.0: speed-grade speed-grade-views
	@status=0; \
	signoff run signoff/nts_speed_grade.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SG_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff-3.0: $$target failed"; status=1; }; \
	done; \
	exit $$status

# One sample metal-only fix on the release 3.0 layout, timed at SS: release 1.1's sample, a spare inverter on a status
# bit's read path, on the drop error bit of port 0, since both sync status bits of release 3.0's netlist feed the read
# path and other logic through one gate. It runs in a scratch folder that no release view or sign-off run reads.
SG_SAMPLE_FIX_DIR = $(SG_DIR)/sample_fix
SG_SAMPLE_FIX_REGISTER ?= u_apb.u_register_file.drop_error[0]$$_DFF_P_

.PHONY: speed-grade-sample-fix
speed-grade-sample-fix:
	mkdir -p $(SG_SAMPLE_FIX_DIR)/logs
	PNR_DIR=$(SG_SAMPLE_FIX_DIR) ECO_START=$(SG_PNR_DIR)/6_final.odb SDC_FILE=$(SG_SDC_DIR)/nts_speed_grade_func.sdc \
	  SAMPLE_FIX_REGISTER='$(SG_SAMPLE_FIX_REGISTER)' \
	  SIGNOFF_MODE=func SIGNOFF_ROLE=slow $(PNR) scripts/eco_sample_fix.tcl > $(SG_SAMPLE_FIX_DIR)/logs/sample_fix.log 2>&1 \
	  || { tail -n 30 $(SG_SAMPLE_FIX_DIR)/logs/sample_fix.log; exit 1; }
	cat $(SG_SAMPLE_FIX_DIR)/reports/sample_fix.rpt

# release 3.0 picture, SLVT cells marked
.PHONY: speed-grade-picture
speed-grade-picture: doc/images/layout_release_3.0.png

$(SG_PNR_DIR)/route_slvt.png: scripts/picture.tcl $(SG_PNR_DIR)/6_final.def
	mkdir -p $(SG_PNR_DIR)/logs
	PICTURE_DEF=$(SG_PNR_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_MARK_SLVT=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit scripts/picture.tcl > $(SG_PNR_DIR)/logs/route_picture.log 2>&1 \
	  || { tail -n 20 $(SG_PNR_DIR)/logs/route_picture.log; exit 1; }
	grep '^picture:' $(SG_PNR_DIR)/logs/route_picture.log

doc/images/layout_release_3.0.png: $(SG_PNR_DIR)/route_slvt.png
	cp $< $@

picture: doc/images/layout_release_3.0.png
