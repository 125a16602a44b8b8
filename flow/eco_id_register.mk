# Release 1.1, a functional ECO on release 1.0's routed layout. The RTL and testbench
# changes are patches that make applies to copies, so rtl/, tb/ and every release 1.0
# stage stay as they are.
ECO_PNR_DIR := $(ECO_DIR)/nts
ECO_LOGS = $(ECO_PNR_DIR)/logs
ECO_VIEWS_DIR = $(ECO_PNR_DIR)/views
ECO_PATCHES = eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/tb.patch

# the changed registers, whose fan-in cones are carried into the layout
ECO_ROOTS = 'u_apb.u_register_file.response_*:D' 'u_apb.u_register_file.u_response_gate.u_icg:ENA'

.PHONY: eco eco-src eco-views eco-committed-views eco-checks signoff-eco

eco: $(ECO_PNR_DIR)/6_final.v $(ECO_PNR_DIR)/6_final.gds

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# cone patch for the layout
$(ECO_DIR)/patch.tcl: scripts/eco_cone.py $(ECO_SYNTH_DIR)/nts.v $(PNR_DIR)/6_final.v $(PLATFORM_DIR)/platform.mk
	python3 scripts/eco_cone.py --new $(ECO_SYNTH_DIR)/nts.v --old $(PNR_DIR)/6_final.v \
	  --liberty $$(echo 'source $(PLATFORM_DIR)/platform.tcl; puts $$SLOW_LIB_FILES' | tclsh) \
	  --root $(ECO_ROOTS) --out $@

# The stage starts from release 1.0's final database and keeps its scan chains.
$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def &: flow/eco_id_register.tcl $(FLOW_COMMON) $(ECO_DIR)/patch.tcl \
	$(PNR_DIR)/6_final.odb $(PNR_DIR)/scan_chains.txt
	mkdir -p $(ECO_LOGS) && cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/
	PNR_DIR=$(ECO_PNR_DIR) ECO_START=$(PNR_DIR)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) flow/eco_id_register.tcl > $(ECO_LOGS)/6_eco.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_eco.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/6_eco.log

$(ECO_PNR_DIR)/6_final.v $(ECO_PNR_DIR)/6_final.spef &: flow/finish.tcl $(FLOW_COMMON) $(ECO_PNR_DIR)/6_final.odb
	PNR_DIR=$(ECO_PNR_DIR) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) flow/finish.tcl > $(ECO_LOGS)/6_final.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_final.log; exit 1; }
	head -n 4 $(ECO_PNR_DIR)/reports/6_final_timing.rpt

$(ECO_PNR_DIR)/6_final.gds: scripts/gds.py $(ECO_PNR_DIR)/6_final.def $(PLATFORM_DIR)/platform.mk
	klayout -zz -r scripts/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_PNR_DIR)/6_final.def -rd out=$@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/gds.log; exit 1; }
	tail -n 3 $(ECO_LOGS)/gds.log

# hand-off views of release 1.1
eco-views: $(ECO_VIEWS_DIR)/nts_slow.lib $(ECO_VIEWS_DIR)/nts_fast.lib $(ECO_VIEWS_DIR)/nts.lef $(ECO_VIEWS_DIR)/nts.sdc \
	$(ECO_VIEWS_DIR)/nts.v $(ECO_VIEWS_DIR)/nts.spef $(ECO_VIEWS_DIR)/nts.gds

$(ECO_VIEWS_DIR)/nts_slow.lib $(ECO_VIEWS_DIR)/nts_fast.lib: $(ECO_VIEWS_DIR)/nts_%.lib: flow/views.tcl $(FLOW_COMMON) \
	$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.spef
	PNR_DIR=$(ECO_PNR_DIR) VIEW_CORNER=$* SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) flow/views.tcl > $(ECO_LOGS)/views_$*.log 2>&1 || { tail -n 30 $(ECO_LOGS)/views_$*.log; exit 1; }

$(ECO_VIEWS_DIR)/nts.lef $(ECO_VIEWS_DIR)/nts.sdc: $(ECO_VIEWS_DIR)/nts_slow.lib
	test -s $@

$(ECO_VIEWS_DIR)/nts.v $(ECO_VIEWS_DIR)/nts.spef $(ECO_VIEWS_DIR)/nts.gds: $(ECO_VIEWS_DIR)/nts.%: $(ECO_PNR_DIR)/6_final.%
	mkdir -p $(ECO_VIEWS_DIR) && cp $< $@

ECO_FLAT_RUN = $(BUILD)/signoff/nts_$(ECO_NAME)

ECO_COMMITTED_VIEWS = views/$(ECO_NAME)/nts.lef views/$(ECO_NAME)/nts_slow.lib views/$(ECO_NAME)/nts_fast.lib

eco-committed-views: $(ECO_COMMITTED_VIEWS)

$(ECO_COMMITTED_VIEWS): views/$(ECO_NAME)/%: $(ECO_VIEWS_DIR)/%
	mkdir -p views/$(ECO_NAME) && cp $< $@

# release 1.1's committed views read back against its own sign-off run
.PHONY: eco-read-views eco-timing

eco-read-views:
	$(MAKE) --no-print-directory read-views FLAT_RUN=$(ECO_FLAT_RUN) READ_VIEWS_DIR=$(ECO_DIR)/read_views \
	  READ_VIEWS_FROM=views/$(ECO_NAME)

# output reading and capture mode on release 1.1's sign-off run
eco-timing:
	$(MAKE) --no-print-directory output-reading capture-timing FLAT_RUN=$(ECO_FLAT_RUN) \
	  TIMING_CHECKS_DIR=$(ECO_DIR)/timing_checks

# the project's own checks on the ECO layout, with the patched RTL for the four-state run
eco-checks: eco $(ECO_SRC)/patched
	@status=0; \
	for check in scan-shift xcheck check-layout; do \
	  $(MAKE) --no-print-directory $$check CHECKS_FROM=$(ECO_PNR_DIR) CHECKS_DIR=$(ECO_DIR)/checks FLAT_RUN=$(ECO_FLAT_RUN) \
	    XCHECK_RTL='$(ECO_SRC)/rtl/*.sv sim/cells/tie_models.sv' || { echo "make eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# the ECO's whole sign-off under its own configuration
signoff-eco: eco eco-views
	@status=0; \
	signoff run signoff/nts_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in eco-checks eco-timing eco-read-views; do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff-eco: $$target failed"; status=1; }; \
	done; \
	exit $$status
