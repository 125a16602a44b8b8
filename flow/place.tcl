source [file dirname [info script]]/settings.tcl

load_stage $results/1_3_pdn.odb
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]

# the variant's own placement guides
set guides [file join [file dirname [info script]] ${flow_variant}_guides.tcl]
if {$flow_variant ne "" && [file exists $guides]} {
  source $guides
}

# first global placement
# The centre column holds every row, column and grant wire, so placement also spreads
# for routes there.
global_placement -timing_driven -routability_driven -density 0.55

# flops by clock domain
foreach clock {clk pclk} {
  set domain($clock) {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set name [get_full_name $cell]
    if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
      lappend domain($clock) $name
    }
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {$flop_count != [llength $domain(clk)] + [llength $domain(pclk)]} {
  error "$flop_count scan flops, of which [llength $domain(clk)] in clk and [llength $domain(pclk)] in pclk"
}

# synchronizer first stages
# The first register of every synchronizer, and every endpoint of a crossing between the
# clocks or of a path from an asynchronous reset pin, counts as a first stage. The test_mode
# bypass is held off by the SDC.
set first_stage {}
foreach name [concat $domain(clk) $domain(pclk)] {
  if {[string match *sync.meta* $name]} {
    dict set first_stage $name 1
  }
}
foreach {from to} [list \
  [get_clocks clk] [get_clocks pclk] \
  [get_clocks pclk] [get_clocks clk] \
  [get_ports {rst_n presetn}] [all_registers]] {
  foreach path [find_timing_paths -from $from -to $to -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set first_stage [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
}
puts "scan: [llength $domain(clk)] clk flops, [llength $domain(pclk)] pclk flops,\
  [dict size $first_stage] first stages"

# chains by location
# clk flops are cut into 15 strips of equal count from west to east, and each strip is
# walked in bands of 5.4 um from north to south, turning at every band.
proc serpentine {names} {
  set band 5.4
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set row [expr {int(-$y / ($band * $dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set by_x {}
foreach name $domain(clk) {
  lappend by_x [list [lindex [[$block findInst $name] getLocation] 0] $name]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
set strips 15
set start 0
for {set chain 0} {$chain < $strips} {incr chain} {
  set end [expr {($chain + 1) * [llength $by_x] / $strips}]
  set chain_flops($chain) [serpentine [lrange $by_x $start [expr {$end - 1}]]]
  set start $end
}
set chain_flops(15) [serpentine $domain(pclk)]

# A chain must not end on a first stage or on a flop whose output is a port, so the last
# suitable flop is moved to the end.
for {set chain 0} {$chain < 16} {incr chain} {
  set flops $chain_flops($chain)
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $flops $index]
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {![dict exists $first_stage $name] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
  set chain_flops($chain) [concat [lreplace $flops $index $index] [list $name]]
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "clk" : "pclk"}]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  foreach name $chain_flops($chain) {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan]
      $output connect $previous
    }
    puts $chain_file "$chain $position $clock $name"
    incr position
  }

  # scan_out replaces the tie-low of the RTL, and the cells left driving nothing go
  set port [$block findBTerm scan_out\[$chain\]]
  set dead [list [$port getNet]]
  $port disconnect
  $port connect $previous
  while {[llength $dead] > 0} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    if {![[lindex $iterms 0] isOutputSignal] || [[$driver getMaster] isSequential]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
close $chain_file
puts "scan: 16 chains stitched, [llength $chain_flops(0)] to [llength $chain_flops(14)] flops in clk, [llength $chain_flops(15)] in pclk"

# the variant's own cells
if {$flow_variant ne ""} {
  source [file dirname [info script]]/${flow_variant}_place.tcl
}

# repair and legalize
# Every tie load gets a tie cell of its own next to it, in place of buffer trees on the
# two constant nets.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set tie_ports $master/[string index $level 0] 1
  }
}
foreach tie_port [dict keys $tie_ports] {
  repair_tie_fanout -separation 0.5 $tie_port
}
global_connect
estimate_parasitics -placement
repair_design

# setup repair
# The stage-4 and credit loops are logic depth, not wire, so sizing and Vt swaps close most of
# them before the tree; hold waits for the propagated clocks.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

# timing at the slow corner
estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/2_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: [exec head -n 2 $report]"

save_stage 2_place
