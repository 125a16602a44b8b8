source [file dirname [info script]]/settings.tcl

# A database is saved after each step (6_eco_1_cone, 6_eco_2_spares, 6_eco_3_placed,
# 6_eco_4_routed) and the last as 6_final, so that each can be opened and read.
load_built_stage $::env(ECO_START)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $results/reports
source $::env(ECO_PATCH)

# The database keeps the netlist's names with their brackets escaped, and new cells
# are named the same way, or the extraction's names would not match them.
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# start cells
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
}
remove_fillers
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# old response cone
# Its gates stay where they are as spares, so that no start cell moves or goes. They are
# cut from their nets, outputs left open, and in groups of 16 along x their inputs share
# one new tie cell.
set old_gates [lmap name $eco_old_gates {find_instance $name}]
foreach inst $old_gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}
set old_gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $old_gates]
set old_ties {}
for {set first 0} {$first < [llength $old_gates]} {incr first 16} {
  set group [lrange $old_gates $first [expr {$first + 15}]]
  set index [llength $old_ties]
  set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_L] "spare_cone_${index}_tie"]
  set tie_net [odb::dbNet_create $block "spare_cone_${index}_low"]
  [$tie findITerm L] connect $tie_net
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $tie setPlacementStatus PLACED
  touch $tie_net
  lappend old_ties $tie
}

# new response cone
set added {}
foreach entry $eco_added {
  lassign $entry name master
  lappend added [odb::dbInst_create $block [find_master $master] [string map {[ \\[ ] \\]} $name]]
}

proc resolve_net {kind args} {
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    iterm {
      lassign $args name pin
      set iterm [[find_instance $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
    }
  }
  return $net
}

foreach entry $eco_nets {
  lassign $entry name pin kind
  set net [resolve_net $kind {*}[lrange $entry 3 end]]
  [[find_instance $name] findITerm $pin] connect $net
  touch $net
}

foreach entry $eco_roots {
  lassign $entry name pin kind
  set iterm [[find_instance $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [resolve_net $kind {*}[lrange $entry 3 end]]
  $iterm connect $net
  touch $net
}

# nets left with nothing on them
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $old_gates] gates of the old cone left as spares on [llength $old_ties] ties, [llength $added] cells added"
save_stage 6_eco_1_cone

# The new gates start at the mean of the cells that they connect to, and gates that reach
# only other new gates follow once those have a place.
proc place_at_neighbours {insts} {
  set waiting $insts
  while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced]} {
            set box [$neighbour getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      } else {
        lappend next $inst
      }
    }
    if {[llength $next] == [llength $waiting]} {
      error "eco: [llength $next] new cells reach no placed cell"
    }
    set waiting $next
  }
}
place_at_neighbours $added

# revision ties
# Every revision tie gets a tie of the other polarity beside it, output open, so that a
# metal-only change can move the bit's net from one to the other.
set revision_ties {}
foreach inst $added {
  set name [$inst getName]
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]} $name -> bit]} {
    set master [[$inst getMaster] getName]
    set other [expr {[string match TIEHI* $master] ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
    set spare [odb::dbInst_create $block [find_master $other] "spare_revision_$bit"]
    lassign [$inst getLocation] x y
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    lappend revision_ties $spare
  }
}
if {[llength $revision_ties] != 8} {
  error "eco: found [llength $revision_ties] of 8 revision ties"
}

# spare cells
# Spare groups stand every 25 um where macro pins and port registers are near and every
# 100 um in the centre column, so that a fix adds at most about 2 times that distance
# of wire to the slack that is left there.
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
puts [format "eco: centre column %.1f to %.1f um" [expr {double($column_x0) / $dbu}] [expr {double($column_x1) / $dbu}]]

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
set port_pitch [expr {25 * $dbu}]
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
set column_pitch [expr {100 * $dbu}]
set count [expr {int(ceil(double($core_y1 - $core_y0) / $column_pitch))}]
for {set index 0} {$index < $count} {incr index} {
  lappend sites [list $middle [expr {$core_y0 + ($core_y1 - $core_y0) * (2 * $index + 1) / (2 * $count)}]]
}

set spares [concat $revision_ties $old_ties]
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
  touch $tie_net
  incr group
}
puts "eco: $group spare groups, [llength $spares] spare cells with the revision ties"
save_stage 6_eco_2_spares

# Only the new cells are legalized, so that every start cell keeps its place.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# timing of the new cone
# Synthesis leaves the cone at small sizes with long fanouts, so it is repaired here with
# every start cell and every untouched net held, which keeps the repair inside the cone.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $added {$inst getName}]]
unset_dont_touch [get_nets [dict keys $touched]]
set_dont_touch [get_cells spare_*]
puts [format "eco: placed cone, setup slack %.2f ps, hold slack %.2f ps" [worst_slack -max] [worst_slack -min]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 3
puts [format "eco: repaired cone, setup slack %.2f ps, hold slack %.2f ps" [worst_slack -max] [worst_slack -min]]

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $start [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
global_connect
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set_dont_touch [concat [get_cells spare_*] [lmap inst $old_gates {get_cells [$inst getName]}]]
save_stage 6_eco_3_placed

# reroute touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results/reports/6_eco_drc.rpt -verbose 1
save_stage 6_eco_4_routed

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 6_final
