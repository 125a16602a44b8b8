# The core's band guides the first global placement only. Cells of the repair and the clock tree
# join no group, and the placer keeps them out of its box, so it goes before anything is added.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# spare groups at release 3.0's pitches, derived in the specification (section Release 3.0, Spares)
set spare_port_pitch 12.5
set spare_column_pitch 50
source [file join [file dirname [info script]] low_power_place.tcl]

# port registers at their pins
# Each functional port's register, and the inverters or buffers between its QN and an output pin, are moved
# onto its pin, since at 640 ps a wire across a port unit takes most of the port budget. The
# legalizer below puts each in the nearest free site.
proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the registers that a port net reaches, with the buffers, inverters and at most one reset gate
# between
proc input_cells {net depth gates} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend cells $inst
      continue
    }
    set output [output_net $inst]
    set gate [expr {[single_input $inst] eq "NULL"}]
    if {$output eq "NULL" || $depth >= 8 || $gates + $gate > 1} {
      return {}
    }
    set behind [input_cells $output [expr {$depth + 1}] [expr {$gates + $gate}]]
    if {[llength $behind] == 0} {
      return {}
    }
    lappend cells $inst {*}$behind
  }
  return $cells
}

proc port_cells {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT"} {
    return [input_cells $net 0 0]
  }
  set cells {}
  set driver [port_driver $net]
  for {set depth 0} {$depth < 8 && $driver ne "NULL" && ![[$driver getMaster] isSequential]} {incr depth} {
    set input [single_input $driver]
    if {$input eq "NULL"} {
      return {}
    }
    lappend cells $driver
    set driver [port_driver [$input getNet]]
  }
  if {$driver ne "NULL" && [[$driver getMaster] isSequential]} {
    lappend cells $driver
    return $cells
  }
  return {}
}

set core [$block getCoreArea]
set port_cells {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match cluster*_tx_* $name] && ![string match link*_tx_* $name]} {
    continue
  }
  set cells [port_cells $bterm]
  if {[llength $cells] == 0} {
    lappend unregistered $name
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set cell_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    lappend port_cells $inst
  }
}
if {[llength $unregistered] > 0} {
  error "ports without a register at the pin: [lrange $unregistered 0 9] ([llength $unregistered] in all)"
}

# The rest of the logic is placed once more around the legalized port cells, so that what
# feeds them or reads them follows them toward the edge.
# The spare groups and the SRAM clock gates keep the places given above.
detailed_placement
set held [concat $port_cells $sram_gates $spares]
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -routability_driven -density 0.55
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "place: [llength $port_cells] port registers and their output inverters and buffers at their pins"
