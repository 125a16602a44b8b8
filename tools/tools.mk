PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy sim

-include tools/sim.mk
include tools/eq.mk

$(SYNTH_DIR)/nts.v: tools/synth.tcl $(wildcard rtl/*.sv) $(SYNTH_SDC) $(wildcard constraints/*.sdc) $(PLATFORM_DIR)/platform.mk
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

# the ECO's patched copy, synthesized by the same script from inside the copy
$(ECO_SYNTH_DIR)/nts.v: tools/synth.tcl $(ECO_SRC)/patched $(SYNTH_SDC) $(PLATFORM_DIR)/platform.mk
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	  gatesyn --run-record $(abspath $(ECO_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -40 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

# release 1.2's patched copy, synthesized in the same way
$(REV_SYNTH_DIR)/nts.v: tools/synth.tcl $(REV_SRC)/patched $(SYNTH_SDC) $(PLATFORM_DIR)/platform.mk
	mkdir -p $(REV_SYNTH_DIR)
	cd $(REV_SRC) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) SYNTH_DIR=$(abspath $(REV_SYNTH_DIR)) SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	  gatesyn --run-record $(abspath $(REV_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) > $(abspath $(REV_SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -40 $(abspath $(REV_SYNTH_DIR))/synth.log; exit 1; }
	cat $(REV_SYNTH_DIR)/summary.txt

# release 2.0's patched copy, synthesized in the same way
$(LP_SYNTH_DIR)/nts.v: tools/synth.tcl $(LP_SRC)/patched $(SYNTH_SDC) $(PLATFORM_DIR)/platform.mk
	mkdir -p $(LP_SYNTH_DIR)
	cd $(LP_SRC) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) SYNTH_DIR=$(abspath $(LP_SYNTH_DIR)) SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	  gatesyn --run-record $(abspath $(LP_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) > $(abspath $(LP_SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -40 $(abspath $(LP_SYNTH_DIR))/synth.log; exit 1; }
	cat $(LP_SYNTH_DIR)/summary.txt

# release 3.0's patched copy, synthesized at its own period
SG_SYNTH_SDC = constraints/nts_speed_grade_func.sdc

$(SG_SYNTH_DIR)/nts.v: tools/synth.tcl $(SG_SRC)/patched $(SG_SYNTH_SDC) $(wildcard constraints/*.sdc) $(PLATFORM_DIR)/platform.mk
	mkdir -p $(SG_SYNTH_DIR)
	cd $(SG_SRC) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) SYNTH_DIR=$(abspath $(SG_SYNTH_DIR)) SYNTH_SDC=$(abspath $(SG_SYNTH_SDC)) \
	  gatesyn --run-record $(abspath $(SG_SYNTH_DIR))/run.json $(abspath tools/synth.tcl) > $(abspath $(SG_SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -40 $(abspath $(SG_SYNTH_DIR))/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SG_SYNTH_DIR)/synth.log || true
	cat $(SG_SYNTH_DIR)/summary.txt
