source [file dirname [info script]]/settings.tcl

load_built_stage $results/6_final.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
file mkdir $results/reports

# netlist
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results/6_final.v

# router check and antennas
drt::check_drc -output_file $results/reports/6_final_drc.rpt
check_antennas -report_file $results/reports/6_final_antenna.rpt

# extracted parasitics, one set for both corners
# The timing below reads a variant's own extraction where it names one (FINAL_SPEF).
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
set final_spef $results/6_final.spef
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
  set final_spef $::env(FINAL_SPEF)
}
foreach corner {slow fast} {
  read_spef -corner $corner $final_spef
}

# timing
set report $results/reports/6_final_timing.rpt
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
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: [exec head -n 4 $report]"

# clock arrival at the registers
# The mean arrival is the reference of every port budget, so it is reported with the
# latency range of each corner.
set report $results/reports/6_final_clock.rpt
set channel [open $report w]
foreach corner {slow fast} {
  puts $channel [format "clk %s: mean arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $channel
foreach corner {slow fast} {
  report_clock_latency -clock clk -scenes $corner >> $report
}
puts [exec cat $report]

# cells and area
set report $results/reports/6_final_area.rpt
report_design_area > $report
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } else {
    dict incr counts cell
  }
}
set channel [open $report a]
dict for {kind count} $counts {
  puts $channel "$kind $count"
}
close $channel
puts [exec cat $report]
