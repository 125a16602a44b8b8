read_db $::env(PNR_DIR)/2_place.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_llx [expr {[$core xMin] / $dbu}]
set centre [expr {[$core xMin] / $dbu + $core_width / 2.0}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# outline and utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]
if {abs($core_width - 4.0 * $core_height) > 0.01} {
  fail "core is not 4:1"
}
if {$utilization < 54.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% outside 54%% to 60%%" $utilization]
}

# die area against the outline goal
# The goal is read from the locked limits, because CI's sign-off steps measure no layout
# figure and so cannot judge it.
set limits_file signoff/nts.limits.toml
if {[info exists ::env(LIMITS_FILE)]} {
  set limits_file $::env(LIMITS_FILE)
}
set channel [open $limits_file]
set limits [read $channel]
close $channel
set die_area [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits -> die_area_max]} {
  fail "no die_area_um2 goal in $limits_file"
} else {
  puts [format "die area %.1f um2 (goal at most %s um2)" $die_area $die_area_max]
  if {$die_area > $die_area_max} {
    fail [format "die area %.1f um2 above %s um2" $die_area $die_area_max]
  }
}

# macros on their port's segment, R0 or MY, pins facing each other, centre column free
set segment [expr {$core_width / 6.0}]
set column_lo [expr {$centre - 40.0}]
set column_hi [expr {$centre + 40.0}]
set halo_x 1.08
set halo_y 0.54
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![regexp {([0-9]+)[^0-9]*u_(slot|voq)_ram\W+u_macro$} $name -> port kind]} {
    fail "macro $name names no port"
    continue
  }
  set port [scan $port %d]
  set box [$inst getBBox]
  set x_lo [expr {[$box xMin] / $dbu}]
  set x_hi [expr {[$box xMax] / $dbu}]
  if {$port < 12} {
    set north [expr {$port < 6}]
    set k [expr {$port % 6}]
    set lo [expr {$core_llx + $k * $segment}]
    set hi [expr {$lo + $segment}]
    if {$k == 0} {
      set lo [expr {$lo + $segment / 2.0}]
    } elseif {$k == 5} {
      set hi [expr {$hi - $segment / 2.0}]
    }
  } else {
    set north [expr {$port == 12 || $port == 14}]
    set lo [expr {$port < 14 ? $core_llx : $core_llx + $core_width - $segment / 2.0}]
    set hi [expr {$lo + $segment / 2.0}]
  }
  if {$x_lo < $lo - 0.001 || $x_hi > $hi + 0.001} {
    fail [format "%s at x %.2f to %.2f is off its segment %.2f to %.2f" $name $x_lo $x_hi $lo $hi]
  }
  if {$x_hi > $column_lo && $x_lo < $column_hi} {
    fail "$name is in the centre column"
  }
  if {$north ? [$box yMax] != [$core yMax] : [$box yMin] != [$core yMin]} {
    fail "$name is not flush with its edge"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is in $orient"
  }
  dict set pair $port $kind [list $x_lo $orient]
}
dict for {port kinds} $pair {
  if {[dict size $kinds] != 2} {
    fail "port $port has [dict size $kinds] macros"
    continue
  }
  lassign [lsort -real -index 0 [dict values $kinds]] west east
  if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} {
    fail "port $port macros do not face each other"
  }
}
if {[llength $macros] != 32} {
  fail "[llength $macros] macros"
}

# halos free of cells
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2] &&
        [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells in the halo of [$macro getName]"
  }
}

# pins by side and layer
proc expected_side {name} {
  if {[regexp {^cluster([0-9]+)_} $name -> port]} {
    set port [scan $port %d]
    return [expr {$port < 6 ? "top" : "bottom"}]
  }
  if {$name in {clk VDD VSS}} {
    return top
  }
  if {[regexp {^link1[45]_} $name] ||
      ([regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit >= 8)} {
    return right
  }
  return left
}
set edge_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [expected_side $name]
  set layer [expr {$side in {top bottom} ? "M5" : "M4"}]
  if {$name in {VDD VSS}} {
    set layer M7
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set at {}
      if {[$box yMax] == [$die yMax]} {
        lappend at top
      }
      if {[$box yMin] == [$die yMin]} {
        lappend at bottom
      }
      if {[$box xMin] == [$die xMin]} {
        lappend at left
      }
      if {[$box xMax] == [$die xMax]} {
        lappend at right
      }
      if {$name in {VDD VSS}} {
        if {$pin_layer ne "M7" || ([lsearch $at top] < 0 && [lsearch $at bottom] < 0)} {
          fail "supply pin $name on $pin_layer at $at"
        }
        continue
      }
      if {$pin_layer ne $layer || [lsearch $at $side] < 0} {
        fail "pin $name on $pin_layer at {$at}, expected $layer at $side"
      }
      if {[regexp {^cluster([0-9]+)_} $name -> port]} {
        set k [expr {[scan $port %d] % 6}]
        if {$x < $core_llx + $k * $segment || $x > $core_llx + ($k + 1) * $segment} {
          fail [format "pin %s at x %.2f is off its segment" $name $x]
        }
      }
      if {$name eq "clk" && abs($x - $centre) > 1.0} {
        fail [format "clk at x %.2f is not at the middle" $x]
      }
      if {[regexp {^(link1[2-5])_} $name -> link]} {
        dict lappend edge_y $link $y
      }
    }
  }
}
foreach {upper lower} {link12 link13 link14 link15} {
  if {[tcl::mathfunc::min {*}[dict get $edge_y $upper]] <= [tcl::mathfunc::max {*}[dict get $edge_y $lower]]} {
    fail "$upper is not above $lower"
  }
}

# routing layers M1 to M7 only
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $allowed} {
    fail "routing layer [$layer getName] in the technology"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni $allowed} {
        fail "[$net getName] has a shape on [[$wire getTechLayer] getName]"
      }
    }
  }
}

# drivers, traced back through buffers (and clock gates for clocks)
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists ::driver($net)]} {
    return $::driver($net)
  }
  set driver {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      # repair may split a chain net with an inverter pair; an odd count shows as a trailing ~
      set driver [driver_of [[$inst findITerm A] getNet]]
      if {[string index $driver end] eq "~"} {
        set driver [string range $driver 0 end-1]
      } elseif {$driver ne ""} {
        set driver "$driver~"
      }
    } elseif {[string match ICG* $master]} {
      set driver [driver_of [[$inst findITerm CLK] getNet]]
    } else {
      set driver "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  set ::driver($net) $driver
  return $driver
}

# chains as the chain file gives them
set chain_of {}
set chains {}
set file [open $::env(PNR_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
  lassign [split $line " "] chain position clock name
  if {[dict exists $chain_of $name]} {
    fail "$name is on two chains"
  }
  dict set chain_of $name $chain
  dict lappend chains $chain $name
}
close $file
set inst_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  dict set inst_of $name $inst
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    fail "$name is a [$master getName]"
  } elseif {![dict exists $chain_of $name]} {
    fail "$name is on no chain"
  } elseif {[driver_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "$name has SE off scan_en"
  }
}
if {[dict size $chains] != 16} {
  fail "[dict size $chains] chains"
}
set lengths {}
dict for {chain names} $chains {
  set previous "scan_in\[$chain\]"
  set expected [expr {$chain == 15 ? "pclk" : "clk"}]
  foreach name $names {
    if {![dict exists $inst_of $name]} {
      fail "$name of chain $chain is not in the layout"
      break
    }
    set inst [dict get $inst_of $name]
    if {[driver_of [[$inst findITerm SI] getNet]] ne $previous} {
      fail "$name breaks chain $chain"
    }
    set clock [driver_of [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected} {
      fail "$name on chain $chain is clocked by '$clock'"
    }
    set previous $name/QN
  }
  if {[driver_of [[$block findBTerm scan_out\[$chain\]] getNet]] ne $previous} {
    fail "scan_out\[$chain\] is not driven by the end of its chain"
  }
  if {[string match *sync.meta* $name]} {
    fail "chain $chain ends on the synchronizer first stage $name"
  }
  if {$chain < 15} {
    lappend lengths [llength $names]
  }
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "clk chains are not balanced: [lsort -integer -unique $lengths]"
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
