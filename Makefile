BUILD ?= build
THREADS ?= 8
PLATFORM_DIR := $(BUILD)/platform
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/nts
export BUILD THREADS PLATFORM_DIR SYNTH_DIR PNR_DIR
TSI_DEPTH ?= 18
SYNTH_SDC := $(firstword $(wildcard constraints/nts_func.sdc) $(SYNTH_DIR)/clock.sdc)
export TSI_DEPTH SYNTH_SDC

# release 1.1, an ECO on release 1.0's layout
ECO_NAME = id_register
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth

# release 1.2, a metal-only revision of release 1.1's layout
REV_NAME = revision_1_2
REV_DIR := $(BUILD)/eco/$(REV_NAME)
REV_SRC := $(REV_DIR)/src
REV_SYNTH_DIR := $(REV_DIR)/synth

# release 2.0, the power recovery, a new layout from release 1.2's RTL with its own changes
LP_DIR := $(BUILD)/low_power
LP_SRC := $(LP_DIR)/src
LP_SYNTH_DIR := $(LP_DIR)/synth

# release 3.0, the 1.5625 GHz speed grade, a new layout from release 2.0's RTL with its own changes
SG_DIR := $(BUILD)/speed_grade
SG_SRC := $(SG_DIR)/src
SG_SYNTH_DIR := $(SG_DIR)/synth

.PHONY: all platform synth floorplan place cts route finish views bench signoff early model ci clean

all: finish

include tools/tools.mk
include flow/flow.mk
include flow/eco_id_register.mk
include flow/eco_sample_fix.mk
include flow/eco_revision.mk
include flow/low_power.mk
include flow/speed_grade.mk
include model/model.mk
include checks.mk
include timing_checks.mk
include benches.mk

platform: $(PLATFORM_DIR)/platform.mk

$(PLATFORM_DIR)/platform.mk $(PLATFORM_DIR)/platform.tcl &: scripts/derive_platform.tcl
	tclsh scripts/derive_platform.tcl $(PLATFORM_DIR)

synth: $(SYNTH_DIR)/nts.v

$(SYNTH_DIR)/clock.sdc:
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' 'create_clock -name clk -period 714 [get_ports clk]' 'create_clock -name pclk -period 10000 [get_ports pclk]' > $@

bench:
	signoff run signoff/nts.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Sign-off of each release: its layout and views from the committed files, the sign-off
# command under the release's own configuration, and the project's own checks on its
# layout. make signoff signs off the newest release, release 2.0, and rebuilds releases
# 1.0, 1.1 and 1.2 to their MD5s on the way. Every part runs even when an earlier one
# fails, and any failure fails the target.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.0

signoff: signoff-3.0

signoff-1.0: finish views
	@status=0; \
	signoff run signoff/nts.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-shift xcheck check-layout; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff-1.0: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-1.1: signoff-eco

early: $(PNR_DIR)/2_place.def
	signoff run signoff/nts.toml --early $(PNR_DIR)/2_place.def

clean:
	rm -rf $(BUILD)/*

ci:
	scripts/ci.sh
