# Sample metal-only fix on release 1.1's layout. It runs in a scratch folder that no
# release view or sign-off run reads, because it changes the design's function.
SAMPLE_FIX_DIR = $(ECO_DIR)/sample_fix

.PHONY: eco-sample-fix eco-picture

eco-sample-fix: $(SAMPLE_FIX_DIR)/6_final.odb

# The fix also saves a failed layout for inspection, so the target goes on a failure.
$(SAMPLE_FIX_DIR)/6_final.odb: scripts/eco_sample_fix.tcl $(FLOW_COMMON) $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.spef
	mkdir -p $(SAMPLE_FIX_DIR)/logs
	PNR_DIR=$(SAMPLE_FIX_DIR) ECO_START=$(ECO_PNR_DIR)/6_final.odb SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  $(PNR) scripts/eco_sample_fix.tcl > $(SAMPLE_FIX_DIR)/logs/sample_fix.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(SAMPLE_FIX_DIR)/logs/sample_fix.log; exit 1; }
	cat $(SAMPLE_FIX_DIR)/reports/sample_fix.rpt

# release 1.1 picture, new and spare cells marked
eco-picture: doc/images/layout_release_1.1.png

$(ECO_PNR_DIR)/route_marked.png: scripts/picture.tcl $(ECO_PNR_DIR)/6_final.def
	mkdir -p $(ECO_LOGS)
	PICTURE_DEF=$(ECO_PNR_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_MARK_ECO=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit \
		scripts/picture.tcl > $(ECO_LOGS)/route_picture.log 2>&1 || { tail -n 20 $(ECO_LOGS)/route_picture.log; exit 1; }
	grep '^picture:' $(ECO_LOGS)/route_picture.log

doc/images/layout_release_1.1.png: $(ECO_PNR_DIR)/route_marked.png
	cp $< $@
