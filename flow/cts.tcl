source [file dirname [info script]]/settings.tcl

read_corners
read_db $results/2_place.odb
set_mode func
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]

# port buffers
# Every data port gets a buffer of its own. scan_en and test_mode are held by case
# analysis, which buffer_ports skips, so they get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

detailed_placement

set clock_net [[$block findBTerm clk] getNet]

# sram clock pins off the tree
# The tree builder would give the 32 SRAMs a macro tree of their own, clocked well
# ahead of the registers, so their pins are taken off clk here and joined to the
# register tree below.
set sram_clock_pins {fakeram_256x64 clk fakeregfile_128x64 {rclk wclk}}
set sram_pins {}
set sram_gates {}
if {$flow_variant ne ""} {
  source [file dirname [info script]]/${flow_variant}_cts.tcl
}
foreach inst [$block getInsts] {
  if {$flow_variant ne ""} {
    break
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $sram_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "cts: [llength $sram_pins] sram clock pins taken off clk"

# clock gates
# The RTL instantiates the x2 gate. Each interchange gate drives 33 flip-flops, which
# the x2 gate reaches only through a buffer of the tree. The x4 gate, of the same
# function, took 1 to 4 ps off the slowest sinks, a quarter of the leaf buffers and
# 14 ps of skew at the tree stage (with the slew aim below: clk insertion 307.6
# against 308.4 ps, skew 22.4 against 36.4 ps).
set gate_x4 [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L" && [lsearch -exact $sram_gates $inst] < 0} {
    $inst swapMaster $gate_x4
    incr gates
  }
}
puts "cts: $gates clock gates sized to ICGx4"

# trees
# Clock wires are estimated on M5, where the trunks run, in place of the platform's
# average over all layers. A slew aim of 60 ps at the slow corner, against the
# library's default, took two levels out of the tree and 25 ps off its insertion delay
# at the tree stage; sign-off bounds clock-pin slew at 60 ps at the typical corner,
# where these edges are faster.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 30 -max_slew 60

# srams on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, driven from the net that
# feeds the nearest ungated leaf buffer of clk, so that it is clocked with the
# registers around it. A leaf net alone would carry the long wire to the pin and slow
# its registers.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $leaf_buffers $driver]} {
    continue
  }
  if {[string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
    dict set leaf_buffers $driver [lrange [$driver getLocation] 0 1]
  }
}
if {[dict size $leaf_buffers] == 0} {
  error "clk has no ungated leaf buffer"
}

set sram_count 0
if {$flow_variant ne ""} {
  set sram_count [hang_sram_gates $leaf_buffers]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$flow_variant ne "" || ![dict exists $sram_clock_pins $master]} {
    continue
  }
  set pins [lmap pin [dict get $sram_clock_pins $master] {$inst findITerm $pin}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest NULL
  dict for {leaf location} $leaf_buffers {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name [$inst getName]_clock
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr sram_count
}
global_connect
detailed_placement
puts "cts: $sram_count sram clock buffers or gates beside [dict size $leaf_buffers] ungated leaf buffers"

# port budgets from the tree
# The SDC is read once more, now with the tree built, so that every port delay takes
# the mean register arrival as its reference.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The shift mode joins here, so that hold repair also mends the paths that only it
# times: rst_n and presetn into the first synchronizer stages, which the functional
# mode leaves without a hold check. A mode is timed only through scenes of its own,
# one for each corner, and a scene defined after the parasitics are estimated gets
# none, so the estimate comes after the scenes.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::SLOW_LIB_FILES
define_scene shift_fast -mode shift -liberty $::FAST_LIB_FILES
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# repair at both corners
# Hold is mended at both corners with 5 ps in hand for the routed wires. Most hold
# buffers go to the scan inputs, the rx pins (whose minimum input delay of 0 meets
# the tree's derated latency) and the SRAM inputs, which need about 55 ps of hold.
# The timer gives no slew to nets that case analysis holds constant, which hides the
# scan-enable and test-mode trees from the repair. Sign-off times their slew, so the
# case analysis is lifted while the electrical limits are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $results/reports/3_cts_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast shift_slow shift_fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only >> $report
}
report_clock_latency >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "timing: [exec head -n 4 $report]"

save_stage 3_cts
