EQ_NETLIST ?=
EQ_WALL_S ?= 600

.PHONY: eq

# EQ_NETLIST proves another netlist (Verilog or .odb) in place of the flow's last one
eq: $(PLATFORM_DIR)/platform.mk
	@PNR='$(PNR)' EQ_NETLIST='$(EQ_NETLIST)' EQ_WALL_S='$(EQ_WALL_S)' tools/eq.sh
