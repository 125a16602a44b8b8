NETLIST ?= $(SYNTH_DIR)/nts.v
SDC_FILE ?= constraints/nts_func.sdc
OPENROAD ?= openroad
export NETLIST SDC_FILE

PNR_LOGS = $(PNR_DIR)/logs
FLOW_COMMON = flow/settings.tcl $(PLATFORM_DIR)/platform.tcl $(SDC_FILE)

# stages time the functional mode at the slow corner, named as sign-off names them
run_stage = mkdir -p $(PNR_LOGS) && SIGNOFF_MODE=func SIGNOFF_ROLE=slow $(PNR) $(1) > $(PNR_LOGS)/$(2).log 2>&1 \
	|| { tail -n 30 $(PNR_LOGS)/$(2).log; exit 1; }

.PHONY: check-floorplan picture

floorplan: $(PNR_DIR)/1_3_pdn.odb

place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/place.png

$(PNR_DIR)/1_1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST)
	$(call run_stage,flow/floorplan.tcl,1_1_floorplan)

$(PNR_DIR)/1_2_scan.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/1_1_floorplan.odb
	$(call run_stage,flow/scan_swap.tcl,1_2_scan)

$(PNR_DIR)/1_3_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/1_2_scan.odb
	$(call run_stage,flow/pdn.tcl,1_3_pdn)

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt &: flow/place.tcl $(FLOW_COMMON) $(PNR_DIR)/1_3_pdn.odb
	$(call run_stage,flow/place.tcl,2_place)

$(PNR_DIR)/place.png: scripts/picture.tcl $(PNR_DIR)/2_place.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(PNR_LOGS)/picture.log 2>&1

picture: $(PNR_DIR)/place.png

check-floorplan: $(PNR_DIR)/2_place.odb $(PNR_DIR)/scan_chains.txt
	$(call run_stage,scripts/check_floorplan.tcl,check_floorplan)
	tail -n 5 $(PNR_LOGS)/check_floorplan.log
