source [file dirname [info script]]/settings.tcl

load_built_stage $results/3_cts.odb
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25

# first route
file mkdir $results/reports
global_route -congestion_report_file $results/reports/4_groute_congestion.rpt

# repair on routed wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5

# legalize and route the changes
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/reports/4_groute_congestion.rpt

# reports
estimate_parasitics -global_routing
set report $results/reports/4_groute_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only >> $report
}
report_clock_latency >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "timing: [exec head -n 4 $report]"

save_stage 4_groute
