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
set port_register_names {}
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
  set port_register_names [concat $port_register_names [dict keys $port_registers]]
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

# spare groups
# Where a layout carries spare groups (CHECK_SPARE_GROUPS gives their number), the port
# registers and SRAM input pins must have a group within the port pitch of 25 um on
# average and within 60 um at worst, and every point of the centre column a group within
# half the column pitch. The groups stand in the free spans between macros, so a pin half
# way down a macro edge is farther. Distances are Manhattan, as the wire of a fix runs.
if {[info exists ::env(CHECK_SPARE_GROUPS)]} {
  set spare_cells {NAND2x1 NOR2x1 INVx2 AOI21x1 OAI21x1 AO22x1 XOR2x1 BUFx4}
  set groups {}
  set incomplete 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach index {0 1 2 3 4 5 6 7} cell $spare_cells {
      set spare [$block findInst spare_${group}_$index]
      if {$spare eq "NULL" || ![string match ${cell}_* [[$spare getMaster] getName]]} {
        incr incomplete
      }
    }
  }
  puts [format "spare groups: %d (expected %d), %d cells missing or changed" [llength $groups] \
    $::env(CHECK_SPARE_GROUPS) $incomplete]
  if {[llength $groups] != $::env(CHECK_SPARE_GROUPS) || $incomplete > 0} {
    fail [format "%d spare groups with %d cells missing or changed, %d groups expected" [llength $groups] \
      $incomplete $::env(CHECK_SPARE_GROUPS)]
  }

  # distance limits: the mean and the farthest from port registers and SRAM inputs, and the farthest in the
  # centre column (CHECK_SPARE_LIMITS, in um)
  lassign {25.0 60.0 50.0} port_mean_limit port_limit column_limit
  if {[info exists ::env(CHECK_SPARE_LIMITS)]} {
    lassign $::env(CHECK_SPARE_LIMITS) port_mean_limit port_limit column_limit
  }

  proc spare_distance {x y} {
    set best 1e9
    foreach group $::groups {
      lassign $group group_x group_y
      set best [expr {min($best, abs($group_x - $x) + abs($group_y - $y))}]
    }
    return $best
  }

  proc worst_distance {kind points mean_limit limit} {
    if {[llength $::groups] == 0} {
      return
    }
    set worst 0.0
    set worst_name ""
    set total 0.0
    foreach {name x y} $points {
      set distance [spare_distance $x $y]
      set total [expr {$total + $distance}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name $name
      }
    }
    set count [expr {[llength $points] / 3}]
    if {$count == 0} {
      fail "no $kind to measure spare distances from"
      return
    }
    set mean [expr {$total / $count}]
    puts [format "spare distance from %d %s: mean %.1f um (limit %.0f um), farthest %.1f um at %s (limit %.0f um)" \
      $count $kind $mean $mean_limit $worst $worst_name $limit]
    if {$mean > $mean_limit} {
      fail [format "%s are %.1f um from the nearest spare group on average" $kind $mean]
    }
    if {$worst > $limit} {
      fail [format "%s %s is %.1f um from the nearest spare group" $kind $worst_name $worst]
    }
  }

  set points {}
  foreach name $port_register_names {
    set box [[$block findInst $name] getBBox]
    lappend points $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  worst_distance "port registers" $points $port_mean_limit $port_limit

  set points {}
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set column_x0 [$core xMin]
  set column_x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $middle && [$box xMax] > $column_x0} {
      set column_x0 [$box xMax]
    }
    if {[$box xMin] >= $middle && [$box xMin] < $column_x1} {
      set column_x1 [$box xMin]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lassign [$iterm getAvgXY] found x y
        lappend points [$inst getName]/[[$iterm getMTerm] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]
      }
    }
  }
  worst_distance "SRAM input pins" $points $port_mean_limit $port_limit

  set points {}
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y [expr {int($dbu)}]} {
    lappend points [format "centre column y %.0f um" [expr {$y / $dbu}]] [expr {$middle / $dbu}] [expr {$y / $dbu}]
  }
  worst_distance "centre column points" $points $column_limit $column_limit
}

if {[llength $failures]} {
  puts "CHECK-LAYOUT FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK-LAYOUT PASS: vt mix, utilization, clock tree, port skew, stripes[expr {[info exists ::env(CHECK_SPARE_GROUPS)] ? { and spare groups} : {}}]"
