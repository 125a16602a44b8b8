# Release 1.2, a metal-only revision of release 1.1's routed layout. Its RTL and testbench
# copies take release 1.1's patches and then its own, so release 1.1 stays at revision 0x11.
REV_PNR_DIR := $(REV_DIR)/nts
REV_LOGS = $(REV_PNR_DIR)/logs
REV_VIEWS_DIR = $(REV_PNR_DIR)/views
REV_PATCHES = $(ECO_PATCHES) eco/$(REV_NAME)/rtl.patch eco/$(REV_NAME)/tb.patch

# layers that the revision may change
REV_BOTTOM_LAYER = M2
REV_TOP_LAYER = M5

.PHONY: revision revision-src revision-views revision-committed-views

# The layout needs no new netlist, but sign-off proves the final netlist against release
# 1.2's own synthesis, so that is built with it.
revision: $(REV_PNR_DIR)/6_final.v $(REV_PNR_DIR)/6_final.gds $(REV_SYNTH_DIR)/nts.v

revision-src: $(REV_SRC)/patched

$(REV_SRC)/patched: $(REV_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(REV_SRC) && mkdir -p $(REV_SRC)
	cp -r rtl tb $(REV_SRC)/
	for patch in $(REV_PATCHES); do patch -s -d $(REV_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Reconnect and route in a scratch session, splice the changed nets' wiring into the
# patched DEF, and check the result. A router fault on a changed net is kept out in the
# next round, up to three rounds.
REV_ROUTE = PNR_DIR=$(REV_PNR_DIR) ECO_START_DEF=$(ECO_PNR_DIR)/6_final.def ECO_COUPLING_NETS='eco/$(REV_NAME)/coupling_nets.txt eco/$(REV_NAME)/exposed_nets.txt' \
  ECO_KEEP_OUT_NETS=eco/$(REV_NAME)/output_path_nets.txt ECO_BOTTOM_LAYER=$(REV_BOTTOM_LAYER) ECO_TOP_LAYER=$(REV_TOP_LAYER) \
  ECO_AVOID=$(REV_PNR_DIR)/avoid.txt SIGNOFF_MODE=func SIGNOFF_ROLE=slow

$(REV_PNR_DIR)/6_final.odb $(REV_PNR_DIR)/6_final.def &: flow/eco_revision.tcl flow/eco_revision_final.tcl scripts/splice_def.py \
	scripts/drc_avoid.py $(FLOW_COMMON) $(ECO_PNR_DIR)/6_final.def eco/$(REV_NAME)/coupling_nets.txt eco/$(REV_NAME)/exposed_nets.txt eco/$(REV_NAME)/output_path_nets.txt
	mkdir -p $(REV_LOGS) && rm -f $(REV_PNR_DIR)/avoid.txt $(REV_PNR_DIR)/6_final.odb
	for round in 1 2 3; do \
	  $(REV_ROUTE) $(PNR) flow/eco_revision.tcl > $(REV_LOGS)/6_revision_$$round.log 2>&1 \
	    || { tail -n 30 $(REV_LOGS)/6_revision_$$round.log; exit 1; }; \
	  grep '^eco:' $(REV_LOGS)/6_revision_$$round.log; \
	  python3 scripts/splice_def.py --patched $(REV_PNR_DIR)/6_rev_1_reconnect.def --scratch $(REV_PNR_DIR)/6_rev_2_scratch.def \
	    --nets $(REV_PNR_DIR)/reports/changed_nets.txt --out $(REV_PNR_DIR)/6_rev_3_spliced.def || exit 1; \
	  PNR_DIR=$(REV_PNR_DIR) SIGNOFF_MODE=func SIGNOFF_ROLE=slow $(PNR) flow/eco_revision_final.tcl > $(REV_LOGS)/6_final_db.log 2>&1 \
	    || { tail -n 30 $(REV_LOGS)/6_final_db.log; exit 1; }; \
	  python3 scripts/drc_avoid.py --report $(REV_PNR_DIR)/reports/6_rev_check_drc.rpt --nets $(REV_PNR_DIR)/reports/changed_nets.txt \
	    --out $(REV_PNR_DIR)/avoid.txt; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "revision: routed in $$round rounds"; exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit 1; fi; \
	done; \
	rm -f $(REV_PNR_DIR)/6_final.odb; echo "revision: router faults on changed nets after 3 rounds"; exit 1

$(REV_PNR_DIR)/6_final.v $(REV_PNR_DIR)/6_final.spef &: flow/finish.tcl $(FLOW_COMMON) $(REV_PNR_DIR)/6_final.odb
	cp $(ECO_PNR_DIR)/scan_chains.txt $(REV_PNR_DIR)/
	PNR_DIR=$(REV_PNR_DIR) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) flow/finish.tcl > $(REV_LOGS)/6_final.log 2>&1 || { tail -n 30 $(REV_LOGS)/6_final.log; exit 1; }
	head -n 4 $(REV_PNR_DIR)/reports/6_final_timing.rpt

$(REV_PNR_DIR)/6_final.gds: scripts/gds.py $(REV_PNR_DIR)/6_final.def $(PLATFORM_DIR)/platform.mk
	klayout -zz -r scripts/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(REV_PNR_DIR)/6_final.def -rd out=$@ \
	  > $(REV_LOGS)/gds.log 2>&1 || { tail -n 30 $(REV_LOGS)/gds.log; exit 1; }
	tail -n 3 $(REV_LOGS)/gds.log

# hand-off views of release 1.2
revision-views: $(REV_VIEWS_DIR)/nts_slow.lib $(REV_VIEWS_DIR)/nts_fast.lib $(REV_VIEWS_DIR)/nts.lef $(REV_VIEWS_DIR)/nts.sdc \
	$(REV_VIEWS_DIR)/nts.v $(REV_VIEWS_DIR)/nts.spef $(REV_VIEWS_DIR)/nts.gds

$(REV_VIEWS_DIR)/nts_slow.lib $(REV_VIEWS_DIR)/nts_fast.lib: $(REV_VIEWS_DIR)/nts_%.lib: flow/views.tcl $(FLOW_COMMON) \
	$(REV_PNR_DIR)/6_final.odb $(REV_PNR_DIR)/6_final.spef
	PNR_DIR=$(REV_PNR_DIR) VIEW_CORNER=$* SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) flow/views.tcl > $(REV_LOGS)/views_$*.log 2>&1 || { tail -n 30 $(REV_LOGS)/views_$*.log; exit 1; }

$(REV_VIEWS_DIR)/nts.lef $(REV_VIEWS_DIR)/nts.sdc: $(REV_VIEWS_DIR)/nts_slow.lib
	test -s $@

$(REV_VIEWS_DIR)/nts.v $(REV_VIEWS_DIR)/nts.spef $(REV_VIEWS_DIR)/nts.gds: $(REV_VIEWS_DIR)/nts.%: $(REV_PNR_DIR)/6_final.%
	mkdir -p $(REV_VIEWS_DIR) && cp $< $@

REV_FLAT_RUN = $(BUILD)/signoff/nts_$(REV_NAME)

REV_COMMITTED_VIEWS = views/$(REV_NAME)/nts.lef views/$(REV_NAME)/nts_slow.lib views/$(REV_NAME)/nts_fast.lib

revision-committed-views: $(REV_COMMITTED_VIEWS)

$(REV_COMMITTED_VIEWS): views/$(REV_NAME)/%: $(REV_VIEWS_DIR)/%
	mkdir -p views/$(REV_NAME) && cp $< $@

# the layout against release 1.1's: only the named nets may change
.PHONY: revision-diff
revision-diff: scripts/def_diff.py eco/$(REV_NAME)/changed_nets.txt $(ECO_PNR_DIR)/6_final.def $(REV_PNR_DIR)/6_final.def
	python3 scripts/def_diff.py $(ECO_PNR_DIR)/6_final.def $(REV_PNR_DIR)/6_final.def --allowed eco/$(REV_NAME)/changed_nets.txt \
	  > $(REV_PNR_DIR)/reports/def_diff.txt; status=$$?; cat $(REV_PNR_DIR)/reports/def_diff.txt; exit $$status

# release 1.0, 1.1 and 1.2 layouts as their releases left them
.PHONY: layout-md5
layout-md5: runs/layouts.md5 $(PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.def $(REV_PNR_DIR)/6_final.def
	@status=0; \
	while read -r sum release path; do \
	  case "$$sum" in '#'*|'') continue;; esac; \
	  built=$$(md5sum < $(BUILD)/$$path | cut -d' ' -f1); \
	  if [ "$$built" = "$$sum" ]; then echo "layout-md5: release $$release $$path $$built"; \
	  else echo "layout-md5: FAIL release $$release $$path is $$built, not $$sum"; status=1; fi; \
	done < runs/layouts.md5; \
	exit $$status

# the project's own checks on the release 1.2 layout
.PHONY: revision-checks revision-timing-checks revision-read-views signoff-1.2

revision-checks: revision $(REV_SRC)/patched
	@status=0; \
	for check in scan-shift xcheck check-layout; do \
	  $(MAKE) --no-print-directory $$check CHECKS_FROM=$(REV_PNR_DIR) CHECKS_DIR=$(REV_DIR)/checks FLAT_RUN=$(REV_FLAT_RUN) \
	    XCHECK_RTL='$(REV_SRC)/rtl/*.sv sim/cells/tie_models.sv' || { echo "make revision-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

revision-timing-checks:
	$(MAKE) --no-print-directory output-reading capture-timing FLAT_RUN=$(REV_FLAT_RUN) \
	  TIMING_CHECKS_DIR=$(REV_DIR)/timing_checks

revision-read-views:
	$(MAKE) --no-print-directory read-views FLAT_RUN=$(REV_FLAT_RUN) READ_VIEWS_DIR=$(REV_DIR)/read_views \
	  READ_VIEWS_FROM=views/$(REV_NAME)

# release 1.2's whole sign-off under its own configuration
signoff-1.2: revision revision-views
	@status=0; \
	signoff run signoff/nts_$(REV_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in layout-md5 revision-diff revision-checks revision-timing-checks revision-read-views; do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff-1.2: $$target failed"; status=1; }; \
	done; \
	exit $$status

# release 1.2 picture, rerouted nets marked
.PHONY: revision-picture
revision-picture: doc/images/layout_release_1.2.png

$(REV_PNR_DIR)/route_marked.png: scripts/picture.tcl $(REV_PNR_DIR)/6_final.def eco/$(REV_NAME)/changed_nets.txt
	mkdir -p $(REV_LOGS)
	PICTURE_DEF=$(REV_PNR_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_MARK_NETS=eco/$(REV_NAME)/changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit scripts/picture.tcl > $(REV_LOGS)/route_picture.log 2>&1 \
	  || { tail -n 20 $(REV_LOGS)/route_picture.log; exit 1; }
	grep '^picture:' $(REV_LOGS)/route_picture.log

doc/images/layout_release_1.2.png: $(REV_PNR_DIR)/route_marked.png
	cp $< $@

picture: doc/images/layout_release_1.2.png

# The metal-only stage must stop on a fault list line that it cannot read. This runs the
# stage in a scratch folder on a list whose second line lacks a coordinate, and passes only
# when the stage stops with that line's number.
.PHONY: revision-avoid-check
revision-avoid-check: $(ECO_PNR_DIR)/6_final.def
	@dir=$(REV_DIR)/avoid_check; rm -rf $$dir; mkdir -p $$dir/reports; cp tests/cases/eco_avoid/short_line.txt $$dir/avoid.txt; \
	$(REV_ROUTE) PNR_DIR=$$dir ECO_AVOID=$$dir/avoid.txt $(PNR) flow/eco_revision.tcl > $$dir/eco_revision.log 2>&1; status=$$?; \
	grep -o 'avoid.txt line [0-9]* is not a layer and four coordinates.*' $$dir/eco_revision.log; \
	if [ $$status -ne 0 ] && grep -q 'avoid.txt line 2 is not a layer and four coordinates' $$dir/eco_revision.log; then \
	  echo "revision-avoid-check: the stage stops on the unreadable line"; \
	else \
	  echo "revision-avoid-check: FAIL, the stage did not stop on line 2 (see $$dir/eco_revision.log)"; exit 1; \
	fi
