source [file join [file dirname [info script]] .. flow settings.tcl]

load_built_stage $::env(ECO_START)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
file mkdir $results/reports
set report [open $results/reports/sample_fix.rpt w]

proc note {line} {
  puts "sample fix: $line"
  puts $::report $line
}

# parasitics of the ECO layout
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ECO_START)].spef
}

# status bit
set register_name {u_apb.u_register_file.sync_status[0]$_DFF_P_}
if {[info exists ::env(SAMPLE_FIX_REGISTER)]} {
  set register_name $::env(SAMPLE_FIX_REGISTER)
}
set register [$block findInst [string map {[ \\[ ] \\]} $register_name]]
if {$register eq "NULL"} {
  error "sample fix: no register $register_name"
}
set output {}
foreach iterm [$register getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend output $iterm
  }
}
if {[llength $output] != 1} {
  error "sample fix: $register_name has [llength $output] connected outputs"
}
set bit_net [[lindex $output 0] getNet]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc timing_pin {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {[llength $pin] != 1} {
    error "sample fix: the timer has no pin [pin_name $iterm]"
  }
  return $pin
}

proc endpoints_through {pins} {
  set names {}
  foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  return [lsort -unique $names]
}

# read path loads
# A load is on the read path when every path through it ends at a response register.
# Scan inputs and the register's own next-state gates keep the true bit.
set read_loads {}
foreach iterm [$bit_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
    continue
  }
  set endpoints [endpoints_through [timing_pin $iterm]]
  set reads [llength [lsearch -all $endpoints {u_apb.u_register_file.response_*}]]
  puts "sample fix: load [pin_name $iterm] reaches [llength $endpoints] endpoints, $reads of them response registers"
  if {$reads > 0 && $reads == [llength $endpoints]} {
    lappend read_loads $iterm
  } elseif {$reads > 0} {
    error "sample fix: [pin_name $iterm] feeds both the read path and other logic, so it can't be inverted alone"
  }
}
if {[llength $read_loads] == 0} {
  error "sample fix: [$bit_net getName] reaches no response register"
}
note "bit $register_name, net [$bit_net getName], read by [join [lmap iterm $read_loads {pin_name $iterm}] {, }]"

# nearest free spare inverter
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre $register] register_x register_y
set spare NULL
set best_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_2$} [$inst getName]] || [[$inst getMaster] getName] ne "INVx2_ASAP7_75t_L"} {
    continue
  }
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL" || ![string match spare_*_low [[$input getNet] getName]] || [[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set spare $inst
  }
}
if {$spare eq "NULL"} {
  error "sample fix: no free spare inverter"
}
lassign [centre $spare] spare_x spare_y
note [format "spare %s at %.2f um from the register (dx %.2f um, dy %.2f um, centre to centre)" [$spare getName] \
  [expr {$best_distance / $dbu}] [expr {($spare_x - $register_x) / $dbu}] [expr {($spare_y - $register_y) / $dbu}]]

# timing before
proc bit_slack {pins path_delay scene} {
  set ends [find_timing_paths -through $pins -path_delay $path_delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "sample fix: no $path_delay path through the bit in scene $scene"
  }
  return [get_property [lindex $ends 0] slack]
}
set read_pins [lmap iterm $read_loads {timing_pin $iterm}]
set before [dict create \
  bit_setup [bit_slack $read_pins max slow] \
  bit_hold [bit_slack $read_pins min fast] \
  setup [worst_slack -max] \
  hold [worst_slack -min]]
report_checks -through $read_pins -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/reports/sample_fix_before.rpt

# base layers
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set base_before [base_layers]

proc wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}

# reconnect
# The ECO left every spare dont_touch, so the chosen one is freed for the edit and
# held again after it.
global_route -start_incremental
unset_dont_touch [get_cells [$spare getName]]

set spare_input [$spare findITerm A]
set tie_net [$spare_input getNet]
set length_before [wire_length [list $bit_net $tie_net]]
$spare_input disconnect
$spare_input connect $bit_net
set read_net [odb::dbNet_create $block "eco_sample_fix_[$spare getName]"]
[$spare findITerm Y] connect $read_net
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $read_net
}
set_dont_touch [get_cells [$spare getName]]
set touched [list $bit_net $tie_net $read_net]

# reroute touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/reports/sample_fix_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas 0
foreach net $touched {
  incr antennas [check_antennas -net [$net getName]]
}

set length_after [wire_length $touched]
note [format "wire %.2f um on the touched nets before, %.2f um after, %.2f um added" \
  [expr {$length_before / $dbu}] [expr {$length_after / $dbu}] [expr {($length_after - $length_before) / $dbu}]]
note "router violations $violations, antenna violations on the touched nets $antennas"

# extracted parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# timing after
set fix_pins [get_pins [$spare getName]/Y]
set after [dict create \
  bit_setup [bit_slack $fix_pins max slow] \
  bit_hold [bit_slack $fix_pins min fast] \
  setup [worst_slack -max] \
  hold [worst_slack -min]]
report_checks -through $fix_pins -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/reports/sample_fix_after.rpt
foreach {key label} {bit_setup "setup slack through the bit at SS" bit_hold "hold slack through the bit at FF"
  setup "worst setup slack of the design" hold "worst hold slack of the design"} {
  note [format "%s %.2f ps before, %.2f ps after" $label [dict get $before $key] [dict get $after $key]]
}

# base layers after
set base_after [base_layers]
set changed {}
dict for {name cell} $base_before {
  if {![dict exists $base_after $name] || [dict get $base_after $name] ne $cell} {
    lappend changed $name
  }
}
dict for {name cell} $base_after {
  if {![dict exists $base_before $name]} {
    lappend changed $name
  }
}
note "instances [dict size $base_before] before, [dict size $base_after] after, [llength $changed] with another master, place, orientation or status"
foreach name [lrange $changed 0 9] {
  note "  changed $name"
}

# inversion in the netlist
set inverted [expr {[$spare_input getNet] eq $bit_net && [[$spare findITerm Y] getNet] eq $read_net}]
foreach iterm $read_loads {
  if {[$iterm getNet] ne $read_net} {
    set inverted 0
  }
}
if {[llength [$read_net getITerms]] != [llength $read_loads] + 1} {
  set inverted 0
}

save_stage 6_final

set failures {}
if {[llength $changed] > 0} {
  lappend failures "base layers changed"
}
if {!$inverted} {
  lappend failures "read path not on the spare"
}
if {$violations > 0 || $antennas > 0} {
  lappend failures "router or antenna violations"
}
if {[dict get $after bit_setup] < 0 || [dict get $after setup] < 0 || [dict get $after hold] < 0} {
  lappend failures "negative slack"
}
if {[llength $failures] > 0} {
  note "verdict FAIL: [join $failures {, }]"
  close $report
  error "sample fix: [join $failures {, }]"
}
note "verdict PASS: $register_name reads inverted through [$spare getName], metal only, base layers unchanged"
close $report
