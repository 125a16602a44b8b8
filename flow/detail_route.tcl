source [file dirname [info script]]/settings.tcl

load_built_stage $results/4_groute.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# route
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/reports/5_route_drc.rpt -verbose 1

# antennas
# ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $results/reports/5_route_antenna.rpt

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 5_route
