EQ_NETLIST ?=
EQ_WALL_S ?= 600
EQ_RTL_DIR ?=
EQ_SYNTH_DIR ?=

.PHONY: eq

# EQ_NETLIST proves another netlist (Verilog or .odb) in place of the flow's last one, and
# EQ_RTL_DIR and EQ_SYNTH_DIR name another RTL folder and its synthesis, such as the ECO's
eq: $(PLATFORM_DIR)/platform.mk
	@PNR='$(PNR)' EQ_NETLIST='$(EQ_NETLIST)' EQ_WALL_S='$(EQ_WALL_S)' EQ_RTL_DIR='$(EQ_RTL_DIR)' EQ_SYNTH_DIR='$(EQ_SYNTH_DIR)' tools/eq.sh
