source [file dirname [info script]]/settings.tcl

load_built_stage $results/5_route.odb
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set block [ord::get_db_block]

# The routed database goes out unchanged first, because extraction drops the router's
# patches from the session.
save_stage 6_final

# extracted timing
# A variant can name OpenROAD's extraction of the routed DEF, the one that sign-off times
# with, so that the repair stops at the margin that sign-off sees.
set route_spef $results/5_route.spef
if {[info exists ::env(ROUTE_SPEF)] && $::env(ROUTE_SPEF) ne ""} {
  set route_spef $::env(ROUTE_SPEF)
} else {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $route_spef
}

# shift mode
# The shift mode is repaired here too, for its hold at rst_n and presetn. Its scenes
# are defined before the parasitics are read, because a scene gets only the
# parasitics that are read after it exists.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::SLOW_LIB_FILES
define_scene shift_fast -mode shift -liberty $::FAST_LIB_FILES
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $route_spef
}

# Hold is patched below 3 ps as well. Over the 20 worst hold endpoints of the
# depth-18 layout at the fast corner, sign-off read up to 1.3 ps less than this
# extraction and timer.
set hold_target 3
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: routed setup slack %.2f ps, hold slack %.2f ps" $setup_slack $hold_slack]

# Slew is repaired with 20% of each limit in hand. Over every pin at 100 ps or more on
# the same layout, sign-off's slew was at most 1.17 times this one's once case
# analysis no longer hid the scan-enable tree.
set slew_margin 20

# port hold margin
# Data inputs are repaired as if their minimum input delay were 15 ps below the SDC's
# zero: 5% of the fast corner's mean clk arrival (about 8 ps) for the chip's clock
# branch to the neighbour, which the block's own timing leaves out, and about 6 ps by
# which sign-off read less hold than this extraction on the port wires. The change stays
# in this session.
set port_hold_extra 15
set_input_delay {*}$clk_arrival -min -$port_hold_extra [get_ports {cluster*_rx_* link*_rx_* step_sync}]
set_input_delay {*}$pclk_arrival -min -$port_hold_extra $apb_inputs

# cells before the patch
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# patch
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_target

# Cells that the repair left alone are locked while the new and resized ones are
# legalized, so that the rest of the routing stays valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
puts "eco: [llength $changed] new or changed cells"

# reroute touched nets
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/reports/6_eco_drc.rpt -verbose 1

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 6_final
