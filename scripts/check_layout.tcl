source $::env(PLATFORM_DIR)/platform.tcl

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# vt mix and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(CHECK_DB)"
} else {
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt: %d of %d cells, %.1f%% (limit 32%%)" $slvt $cells $slvt_share]
  if {$slvt_share > 32.0} {
    fail [format "SLVT share %.1f%% above 32%%" $slvt_share]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% of %.1f um2 (cells %.1f um2, macros %.1f um2)" \
  $utilization $core_area $cell_area $macro_area]
if {$utilization <= 0.0 || $utilization > 100.0} {
  fail [format "utilization %.1f%% out of range" $utilization]
}

# port register skew
# Only data ports count, because scan, reset and test ports reach every flop through SE, SI
# or the reset logic. Timing is updated before an arrival is read, since openroad crashes on
# the arrival property of a graph that has not been built.
report_worst_slack -max > /dev/null
set port_groups {
  clk {cluster*_rx_* link*_rx_* step_sync} {cluster*_tx_* link*_tx_*}
  pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
}
foreach {clock inputs outputs} $port_groups {
  set clock_pin [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                 [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin $cell] && [get_property $pin lib_pin_name] ni {SE SI}} {
      dict set port_registers $cell [get_property [dict get $clock_pin $cell] arrival_max_rise]
    }
  }
  set count [dict size $port_registers]
  if {$count == 0} {
    fail "no $clock port registers found"
    continue
  }
  set total 0.0
  dict for {cell arrival} $port_registers {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / $count}]
  set worst 0.0
  set worst_cell ""
  dict for {cell arrival} $port_registers {
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_cell $cell
    }
  }
  puts [format "%s port registers: %d, mean arrival %.1f ps, farthest %.1f ps off at %s (limit 30 ps)" \
    $clock $count $mean $worst $worst_cell]
  if {$worst > 30.0} {
    fail [format "%s port register %s is %.1f ps from the mean arrival" $clock $worst_cell $worst]
  }
}

# clock insertion delay at the slow corner
# The bound is where the internal paths' on-chip variation would spend the worst setup
# slack (the specification's Clocks section derives it). The tree is measured without
# the 5% late derate, which is an analysis margin and not part of the delay itself.
set insertion_bound 430.0
unset_timing_derate
report_worst_slack -max > /dev/null
set clk_pins [all_registers -clock clk -clock_pins]
set latest 0.0
set latest_pin ""
set sinks 0
set total 0.0
foreach pin $clk_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    continue
  }
  incr sinks
  set total [expr {$total + $arrival}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {$sinks == 0} {
  fail "no clock arrival at any clk register"
} else {
  puts [format "clk insertion delay: %.1f ps at %s, mean %.1f ps over %d sinks (limit %.0f ps)" \
    $latest $latest_pin [expr {$total / $sinks}] $sinks $insertion_bound]
  if {$latest > $insertion_bound} {
    fail [format "clk insertion delay %.1f ps above %.0f ps" $latest $insertion_bound]
  }
}

# power stripe share of the tracks above M3
# A track is taken when a minimum-width wire on it would come closer to a strap of
# either net than the wide-metal spacing, as the power grid stage counts it.
set wide_spacing 0.072
set stripe_tracks 0
foreach layer {M4 M5 M6 M7} {
  set routing_layer [$tech findLayer $layer]
  if {$routing_layer eq "NULL" || [set grid [$block findTrackGrid $routing_layer]] eq "NULL"} {
    fail "no $layer tracks"
    continue
  }
  set vertical [expr {[$routing_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set lo [$core xMin]
    set hi [$core xMax]
  } else {
    set tracks [$grid getGridY]
    set lo [$core yMin]
    set hi [$core yMax]
  }
  set reach [expr {round($wide_spacing * $dbu + [$routing_layer getWidth] / 2.0)}]
  set intervals {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $routing_layer} {
          continue
        }
        if {$vertical} {
          lappend intervals [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]
        } else {
          lappend intervals [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]
        }
      }
    }
  }
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $lo || $track > $hi} {
      continue
    }
    incr total
    foreach {from to} $intervals {
      if {$track > $from && $track < $to} {
        incr taken
        break
      }
    }
  }
  if {$total == 0} {
    fail "no $layer tracks in the core"
    continue
  }
  incr stripe_tracks $taken
  set share [expr {100.0 * $taken / $total}]
  puts [format "stripes: %s %d of %d tracks, %.1f%% (limit 25%%)" $layer $taken $total $share]
  if {$share > 25.0} {
    fail [format "power stripes take %.1f%% of the %s tracks" $share $layer]
  }
}

if {$stripe_tracks == 0} {
  fail "no power stripes above M3"
}

if {[llength $failures]} {
  puts "CHECK-LAYOUT FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK-LAYOUT PASS: vt mix, utilization, clock tree, port skew and stripes"
