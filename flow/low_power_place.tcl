# sram clock gates beside their pins
# Each SRAM clock pin is driven by a gate of its own. The gate is moved onto the pin,
# so that the legalizer puts it in the first free site beside the macro edge and the
# gated clock wire stays a few microns long.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {fakeram_256x64 clk fakeregfile_128x64 {rclk wclk}}
set sram_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $sram_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin is not driven by a gate of its own"
    }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - [[$gate getMaster] getWidth]}]
    } else {
      set x [$box xMax]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend sram_gates $gate
  }
}
if {[llength $sram_gates] != 48} {
  error "found [llength $sram_gates] of 48 sram clock gates"
}
puts "place: [llength $sram_gates] sram clock gates beside their pins"

# revision ties
# Every revision tie gets a tie of the other polarity beside it, output open, so that a
# metal-only change can move the bit's net from one to the other.
proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# The tie repair below leaves dont_touch cells alone, so the revision ties stay the
# cells that the RTL gives.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]} $name -> bit]} {
    $inst setDoNotTouch 1
    set master [[$inst getMaster] getName]
    set other [expr {[string match TIEHI* $master] ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
    set spare [odb::dbInst_create $block [find_master $other] "spare_revision_$bit"]
    lassign [$inst getLocation] x y
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    lappend spares $spare
  }
}
if {[llength $spares] != 8} {
  error "found [llength $spares] of 8 revision ties"
}

# spare groups
# Groups stand every 25 um where macro pins and port registers are near and every
# 100 um in the centre column, at release 1.1's sites, so that a fix adds at most
# about twice that distance of wire to the slack that is left there. A variant may set
# other pitches (spare_port_pitch, spare_column_pitch) ahead of this script.
set spare_mix {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# centre column, the macro-free gap around the middle
set middle [expr {($core_x0 + $core_x1) / 2}]
set column_x0 $core_x0
set column_x1 $core_x1
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $middle && $x1 > $column_x0} {
    set column_x0 $x1
  }
  if {$x0 >= $middle && $x0 < $column_x1} {
    set column_x1 $x0
  }
}

# free spans of a vertical line, between macros
proc free_spans {x} {
  set covered {}
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      lappend covered [list $y0 $y1]
    }
  }
  set spans {}
  set bottom $::core_y0
  foreach interval [lsort -integer -index 0 $covered] {
    lassign $interval y0 y1
    if {$y0 > $bottom} {
      lappend spans [list $bottom $y0]
    }
    set bottom [expr {max($bottom, $y1)}]
  }
  if {$::core_y1 > $bottom} {
    lappend spans [list $bottom $::core_y1]
  }
  return $spans
}

set sites {}
if {![info exists spare_port_pitch]} {
  set spare_port_pitch 25
}
set port_pitch [expr {int($spare_port_pitch * $dbu)}]
for {set x [expr {$core_x0 + $port_pitch / 2}]} {$x < $core_x1} {incr x $port_pitch} {
  if {$x > $column_x0 && $x < $column_x1} {
    continue
  }
  foreach span [free_spans $x] {
    lassign $span y0 y1
    set count [expr {int(ceil(double($y1 - $y0) / $port_pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [list $x [expr {$y0 + ($y1 - $y0) * (2 * $index + 1) / (2 * $count)}]]
    }
  }
}
if {![info exists spare_column_pitch]} {
  set spare_column_pitch 100
}
set column_pitch [expr {int($spare_column_pitch * $dbu)}]
set count [expr {int(ceil(double($core_y1 - $core_y0) / $column_pitch))}]
for {set index 0} {$index < $count} {incr index} {
  lappend sites [list $middle [expr {$core_y0 + ($core_y1 - $core_y0) * (2 * $index + 1) / (2 * $count)}]]
}

set group 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_L] "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  lappend spares $tie
  set index 0
  foreach master $spare_mix {
    set inst [odb::dbInst_create $block [find_master $master] "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst
    incr index
  }
  foreach inst [lrange $spares end-[llength $spare_mix] end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr group
}
global_connect
set_dont_touch [get_cells spare_*]
puts "place: $group spare groups, [llength $spares] spare cells with the revision ties"
