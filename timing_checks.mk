TIMING_CHECKS_DIR = $(BUILD)/timing_checks
READING_SDC ?= constraints/nts_func.sdc
CAPTURE_SDC ?= constraints/nts_capture.sdc
TIMING_TOOL = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
CORNER_slow = SS
CORNER_fast = FF

.PHONY: output-reading capture-timing capture-timing-case

# Both read sign-off's layout and extraction (FLAT_RUN), which $(PNR) cannot open, so openroad
# runs them. Each corner is a session of its own, as in sign-off, because the reference registers
# differ between corners. make -j2 THREADS=4 runs the two corners side by side.

# output slacks with the opposite reference arrival
output-reading: scripts/output_table.py $(TIMING_CHECKS_DIR)/reading_slow.txt $(TIMING_CHECKS_DIR)/reading_fast.txt
	python3 scripts/output_table.py $(filter %.txt,$^) > $(TIMING_CHECKS_DIR)/output_reading.txt; \
	status=$$?; cat $(TIMING_CHECKS_DIR)/output_reading.txt; exit $$status

$(TIMING_CHECKS_DIR)/reading_slow.txt: $(FLAT_RUN)/parasitics/SS.spef
$(TIMING_CHECKS_DIR)/reading_fast.txt: $(FLAT_RUN)/parasitics/FF.spef
$(TIMING_CHECKS_DIR)/reading_%.txt: scripts/output_reading.tcl $(READING_SDC) constraints/nts_func.sdc constraints/nts_common.sdc \
	$(FLAT_RUN)/layout/final.odb $(FLAT_RUN)/report.json
	mkdir -p $(TIMING_CHECKS_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) READING_CORNER=$* READING_ODB=$(FLAT_RUN)/layout/final.odb \
		READING_SPEF=$(FLAT_RUN)/parasitics/$(CORNER_$*).spef READING_OUT=$@ SDC_FILE=$(READING_SDC) \
		$(TIMING_TOOL) scripts/output_reading.tcl > $(TIMING_CHECKS_DIR)/reading_$*.log 2>&1 \
		|| { tail -n 20 $(TIMING_CHECKS_DIR)/reading_$*.log; exit 1; }

# scan capture mode at both corners
# The target fails when a corner cannot be timed or has an endpoint with negative setup or hold slack.
capture-timing: $(TIMING_CHECKS_DIR)/capture_slow.txt $(TIMING_CHECKS_DIR)/capture_fast.txt
	@status=0; \
	for result in $^; do \
	  grep '^worst' $$result; \
	  grep '^miss' $$result | head -n 20; \
	  verdict=$$(grep '^CAPTURE' $$result) || { echo "CAPTURE FAIL: no verdict in $$result"; status=1; continue; }; \
	  echo "$$verdict"; \
	  below=$$(echo "$$verdict" | sed -n 's/.*, \([0-9][0-9]*\) endpoints below 0$$/\1/p'); \
	  if [ -z "$$below" ]; then echo "CAPTURE FAIL: unparsed verdict in $$result"; status=1; \
	  elif [ "$$below" -ne 0 ] || grep -q '^miss' $$result; then echo "CAPTURE FAIL: $$below endpoints below 0 in $$result"; status=1; fi; \
	done; \
	exit $$status

# the same verdict on a result with one hold miss at FF, which must fail
capture-timing-case:
	@if $(MAKE) --no-print-directory capture-timing TIMING_CHECKS_DIR=tests/cases/capture_miss \
	  -o tests/cases/capture_miss/capture_slow.txt -o tests/cases/capture_miss/capture_fast.txt; then \
	  echo "capture-timing-case: the miss was not caught"; exit 1; \
	else \
	  echo "capture-timing-case: the miss was caught"; \
	fi

$(TIMING_CHECKS_DIR)/capture_slow.txt: $(FLAT_RUN)/parasitics/SS.spef
$(TIMING_CHECKS_DIR)/capture_fast.txt: $(FLAT_RUN)/parasitics/FF.spef
$(TIMING_CHECKS_DIR)/capture_%.txt: scripts/check_capture.tcl $(CAPTURE_SDC) constraints/nts_capture.sdc constraints/nts_common.sdc \
	$(FLAT_RUN)/layout/final.odb $(FLAT_RUN)/report.json
	mkdir -p $(TIMING_CHECKS_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) CAPTURE_CORNER=$* CAPTURE_ODB=$(FLAT_RUN)/layout/final.odb \
		CAPTURE_SPEF=$(FLAT_RUN)/parasitics/$(CORNER_$*).spef CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_OUT=$@ \
		$(TIMING_TOOL) scripts/check_capture.tcl > $(TIMING_CHECKS_DIR)/capture_$*.log 2>&1 \
		|| { tail -n 20 $(TIMING_CHECKS_DIR)/capture_$*.log; exit 1; }

# Release 1.1's sign-off layout with release 1.2's revision bits, in every mode at both corners.
# It reads ECO_FLAT_RUN, release 1.1's sign-off run.
.PHONY: revision-timing
REVISION_TIMING_DIR = $(REV_DIR)/revision_timing
REVISION_MODES = func shift capture
REVISION_RESULTS = $(foreach mode,$(REVISION_MODES),$(foreach corner,slow fast,$(REVISION_TIMING_DIR)/$(mode)_$(corner).txt))

revision-timing: $(REVISION_RESULTS)
	@cat $^ | grep -v '^#' | tee $(REVISION_TIMING_DIR)/revision_timing.txt

$(REVISION_TIMING_DIR)/%.txt: scripts/revision_timing.tcl $(wildcard constraints/*.sdc) $(ECO_FLAT_RUN)/layout/final.odb
	mkdir -p $(REVISION_TIMING_DIR) && mode=$$(echo $* | cut -d_ -f1) corner=$$(echo $* | cut -d_ -f2); \
	PLATFORM_DIR=$(PLATFORM_DIR) REVISION_CORNER=$$corner REVISION_MODE=$$mode REVISION_ODB=$(ECO_FLAT_RUN)/layout/final.odb \
	  REVISION_SPEF=$(ECO_FLAT_RUN)/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef \
	  REVISION_SDC=constraints/nts_$$mode.sdc REVISION_OUT=$@ \
	  $(TIMING_TOOL) scripts/revision_timing.tcl > $(REVISION_TIMING_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(REVISION_TIMING_DIR)/$*.log; exit 1; }

# the timer's clock gate arcs with the test enable held at 1, on a small case: the gated flop and
# the SRAM are untimed in capture as written, and timed once test_mode is held at its loads
.PHONY: capture-icg-case
capture-icg-case:
	@sh tests/cases/capture_icg/run_case.sh $(abspath $(BUILD))/capture_icg; \
	for run in capture capture_fixed; do \
	  printf '%-14s ' $$run; grep '^endpoint u_capture/D max' $(BUILD)/capture_icg/openroad_$$run.log || echo "no result"; \
	done
