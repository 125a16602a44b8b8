NETLIST ?= $(SYNTH_DIR)/nts.v
SDC_FILE ?= constraints/nts_func.sdc
SHIFT_SDC_FILE ?= constraints/nts_shift.sdc
OPENROAD ?= openroad
export NETLIST SDC_FILE SHIFT_SDC_FILE

PNR_LOGS = $(PNR_DIR)/logs
FLOW_COMMON = flow/settings.tcl $(PLATFORM_DIR)/platform.tcl $(SDC_FILE)

# a variant's own steps in placement and the clock tree
FLOW_VARIANT ?=
VARIANT_FLOORPLAN = $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT)_floorplan.tcl)
VARIANT_PLACE = $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT)_place.tcl $(wildcard flow/$(FLOW_VARIANT)_guides.tcl))
VARIANT_CTS = $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT)_cts.tcl)

# stages time the functional mode at the slow corner, named as sign-off names them
run_stage = mkdir -p $(PNR_LOGS) && SIGNOFF_MODE=func SIGNOFF_ROLE=slow FLOW_VARIANT=$(FLOW_VARIANT) $(PNR) $(1) > $(PNR_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(PNR_LOGS)/$(2).log; exit 1; }

.PHONY: check-floorplan picture gds committed-views read-views pins views-together

floorplan: $(PNR_DIR)/1_3_pdn.odb

place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/place.png

$(PNR_DIR)/1_1_floorplan.odb: flow/floorplan.tcl $(VARIANT_FLOORPLAN) $(FLOW_COMMON) $(NETLIST)
	$(call run_stage,flow/floorplan.tcl,1_1_floorplan)

$(PNR_DIR)/1_2_scan.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/1_1_floorplan.odb
	$(call run_stage,flow/scan_swap.tcl,1_2_scan)

$(PNR_DIR)/1_3_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/1_2_scan.odb
	$(call run_stage,flow/pdn.tcl,1_3_pdn)

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt &: flow/place.tcl $(VARIANT_PLACE) $(FLOW_COMMON) $(PNR_DIR)/1_3_pdn.odb
	$(call run_stage,flow/place.tcl,2_place)

$(PNR_DIR)/place.png: scripts/picture.tcl $(PNR_DIR)/2_place.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit scripts/picture.tcl > $(PNR_LOGS)/picture.log 2>&1

picture: $(PNR_DIR)/place.png $(PNR_DIR)/route.png doc/images/layout.png

$(PNR_DIR)/route.png: scripts/picture.tcl $(PNR_DIR)/6_final.def
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit \
		scripts/picture.tcl > $(PNR_LOGS)/route_picture.log 2>&1 || { tail -n 20 $(PNR_LOGS)/route_picture.log; exit 1; }

# the README's picture
doc/images/layout.png: $(PNR_DIR)/route.png
	cp $< $@

check-floorplan: $(PNR_DIR)/2_place.odb $(PNR_DIR)/scan_chains.txt
	$(call run_stage,scripts/check_floorplan.tcl,check_floorplan)
	tail -n 5 $(PNR_LOGS)/check_floorplan.log

cts: $(PNR_DIR)/3_cts.odb

route: $(PNR_DIR)/5_route.odb

finish: $(PNR_DIR)/6_final.v gds

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: flow/cts.tcl $(VARIANT_CTS) $(FLOW_COMMON) $(SHIFT_SDC_FILE) $(PNR_DIR)/2_place.odb
	$(call run_stage,flow/cts.tcl,3_cts)

$(PNR_DIR)/4_groute.odb $(PNR_DIR)/4_groute.def &: flow/global_route.tcl $(FLOW_COMMON) $(PNR_DIR)/3_cts.odb
	$(call run_stage,flow/global_route.tcl,4_groute)

$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: flow/detail_route.tcl $(FLOW_COMMON) $(PNR_DIR)/4_groute.odb
	$(call run_stage,flow/detail_route.tcl,5_route)

# A variant may give the repair after routing and the final timing OpenROAD's extraction
# (ROUTE_SPEF and FINAL_SPEF, made by the rule below) in place of the flow's own.
ROUTE_SPEF ?=
FINAL_SPEF ?=
export ROUTE_SPEF FINAL_SPEF

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def &: flow/eco.tcl $(FLOW_COMMON) $(PNR_DIR)/5_route.odb $(ROUTE_SPEF)
	$(call run_stage,flow/eco.tcl,6_eco)

$(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef &: flow/finish.tcl $(FLOW_COMMON) $(PNR_DIR)/6_final.odb $(FINAL_SPEF)
	$(call run_stage,flow/finish.tcl,6_final)

VIEWS_DIR = $(PNR_DIR)/views

# The views are written from the flow's extraction unless a variant names another one.
VIEWS_SPEF ?= $(PNR_DIR)/6_final.spef

# OpenROAD's extraction of the routed DEF, for a variant's views
$(PNR_DIR)/%_openrcx.spef: flow/extract.tcl $(PLATFORM_DIR)/platform.tcl $(PNR_DIR)/%.def
	mkdir -p $(PNR_LOGS) && EXTRACT_DEF=$(PNR_DIR)/$*.def EXTRACT_SPEF=$@.partial $(OPENROAD) -no_splash -exit \
		flow/extract.tcl > $(PNR_LOGS)/$*_extract.log 2>&1 || { tail -n 30 $(PNR_LOGS)/$*_extract.log; exit 1; }
	mv $@.partial $@
	grep '^extract:' $(PNR_LOGS)/$*_extract.log

views: $(VIEWS_DIR)/nts_slow.lib $(VIEWS_DIR)/nts_fast.lib $(VIEWS_DIR)/nts.lef $(VIEWS_DIR)/nts.sdc \
	$(VIEWS_DIR)/nts.v $(VIEWS_DIR)/nts.spef $(VIEWS_DIR)/nts.gds

$(VIEWS_DIR)/nts_slow.lib $(VIEWS_DIR)/nts_fast.lib: $(VIEWS_DIR)/nts_%.lib: flow/views.tcl $(FLOW_COMMON) \
	$(PNR_DIR)/6_final.odb $(VIEWS_SPEF)
	export VIEW_CORNER=$* VIEW_SPEF=$(VIEWS_SPEF) && $(call run_stage,flow/views.tcl,views_$*)

# The fast view written the other way, with both corners loaded in one session, and
# compared value by value with the view of its own session (a report for reading: it fails
# only when a file can't be read or the two differ in structure).
$(PNR_DIR)/views_together/nts_fast.lib: flow/views_together.tcl $(FLOW_COMMON) $(PNR_DIR)/6_final.odb $(VIEWS_SPEF) \
	$(VIEWS_DIR)/nts_fast.lib
	export VIEW_SPEF=$(VIEWS_SPEF) && $(call run_stage,flow/views_together.tcl,views_together)

views-together: scripts/lib_compare.py $(VIEWS_DIR)/nts_fast.lib $(PNR_DIR)/views_together/nts_fast.lib
	python3 scripts/lib_compare.py $(VIEWS_DIR)/nts_fast.lib $(PNR_DIR)/views_together/nts_fast.lib

# the slow session writes the abstract and the constraints too
$(VIEWS_DIR)/nts.lef $(VIEWS_DIR)/nts.sdc: $(VIEWS_DIR)/nts_slow.lib
	test -s $@

$(VIEWS_DIR)/nts.v: $(PNR_DIR)/6_final.v
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEWS_DIR)/nts.spef: $(VIEWS_SPEF)
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEWS_DIR)/nts.gds: $(PNR_DIR)/6_final.gds
	mkdir -p $(VIEWS_DIR) && cp $< $@

gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.gds: scripts/gds.py $(PNR_DIR)/6_final.def $(PLATFORM_DIR)/platform.mk
	mkdir -p $(PNR_LOGS) && klayout -zz -r scripts/gds.py -rd platform=$(PLATFORM_DIR) \
		-rd def_file=$(PNR_DIR)/6_final.def -rd out=$@ > $(PNR_LOGS)/gds.log 2>&1 || { tail -n 30 $(PNR_LOGS)/gds.log; exit 1; }
	tail -n 3 $(PNR_LOGS)/gds.log

# committed copies of the abstract and the timing views
COMMITTED_VIEWS = views/nts.lef views/nts_slow.lib views/nts_fast.lib

committed-views: $(COMMITTED_VIEWS)

$(COMMITTED_VIEWS): views/%: $(VIEWS_DIR)/%
	mkdir -p views && cp $< $@

# the views read back as the top reads them, against the flat sign-off of the same layout
FLAT_RUN ?= $(BUILD)/signoff/nts
READ_VIEWS_DIR ?= $(BUILD)/read_views
CORE_SIZE = 475.20x118.80
KIT_BUFFERS = $(PLATFORM_DIR)/lib/asap7sc7p5t_INVBUF_LVT

READ_VIEWS_FROM ?= views
READ_VIEWS_PERIOD ?= 714

read-views: scripts/read_views.py scripts/lef_abstract.py $(READ_VIEWS_DIR)/reference_slow.txt \
	$(READ_VIEWS_DIR)/reference_fast.txt
	python3 scripts/read_views.py --lef $(READ_VIEWS_FROM)/nts.lef --lib slow=$(READ_VIEWS_FROM)/nts_slow.lib \
		--lib fast=$(READ_VIEWS_FROM)/nts_fast.lib \
		--kit-lib slow=$(KIT_BUFFERS)_SS_nldm_220122.lib --kit-lib fast=$(KIT_BUFFERS)_FF_nldm_220122.lib \
		--reference slow=$(READ_VIEWS_DIR)/reference_slow.txt --reference fast=$(READ_VIEWS_DIR)/reference_fast.txt \
		--flat $(FLAT_RUN)/timing/func --core $(CORE_SIZE) --work $(READ_VIEWS_DIR) --clk-period $(READ_VIEWS_PERIOD)

# the reference arrivals of the flat timing, on sign-off's layout and extraction
$(READ_VIEWS_DIR)/reference_slow.txt: REFERENCE_SPEF = $(FLAT_RUN)/parasitics/SS.spef
$(READ_VIEWS_DIR)/reference_fast.txt: REFERENCE_SPEF = $(FLAT_RUN)/parasitics/FF.spef
REFERENCE_SDC ?=
$(READ_VIEWS_DIR)/reference_%.txt: scripts/flat_reference.tcl $(FLAT_RUN)/layout/final.odb $(FLAT_RUN)/report.json
	mkdir -p $(READ_VIEWS_DIR) && REFERENCE_CORNER=$* REFERENCE_ODB=$(FLAT_RUN)/layout/final.odb REFERENCE_SDC=$(REFERENCE_SDC) \
		REFERENCE_SPEF=$(REFERENCE_SPEF) REFERENCE_OUT=$@ $(OPENROAD) -no_init -no_splash -exit \
		scripts/flat_reference.tcl > $(READ_VIEWS_DIR)/reference_$*.log 2>&1 || { tail -n 20 $(READ_VIEWS_DIR)/reference_$*.log; exit 1; }

# pin table for the documents, from the committed abstract
pins: doc/pins.rst

doc/pins.rst: scripts/pin_table.py scripts/lef_abstract.py views/nts.lef
	python3 scripts/pin_table.py views/nts.lef $@
