source [file dirname [info script]]/settings.tcl

# Release 1.2 changes only wires and vias of release 1.1's routed layout, in a session
# opened from its DEF.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $results/reports

proc find_pin {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  return $iterm
}

# revision bits
# Bit 0 goes from 1 to 0 and bit 1 from 0 to 1: each bit's net is taken off its tie cell
# and driven by the spare tie of the other polarity beside it.
set changed {}
foreach {bit old_tie old_pin new_pin} {
  0 u_apb.u_register_file.u_revision.g_bit\\[0\\].g_high.u_tie H L
  1 u_apb.u_register_file.u_revision.g_bit\\[1\\].g_low.u_tie L H
} {
  set old [find_pin $old_tie $old_pin]
  set new [find_pin spare_revision_$bit $new_pin]
  set net [$old getNet]
  if {$net eq "NULL" || [$new getNet] ne "NULL"} {
    error "eco: revision bit $bit is not as release 1.1 left it"
  }
  $old disconnect
  $new connect $net
  puts "eco: revision bit $bit net [$net getName] moved from $old_tie to spare_revision_$bit"
  lappend changed $net
}

# coupling wires
foreach list $::env(ECO_COUPLING_NETS) {
  set channel [open $list]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set net [$block findNet [string trim $line]]
    if {$net eq "NULL"} {
      error "eco: no net $line"
    }
    lappend changed $net
  }
  close $channel
}

set channel [open $results/reports/changed_nets.txt w]
foreach net $changed {
  odb::dbWire_destroy [$net getWire]
  puts $channel [$net getName]
}
close $channel
puts "eco: [llength $changed] nets to route"
save_stage 6_rev_1_reconnect

# held wiring
# Every other net becomes special, its wires and vias copied as special shapes, so that
# the router treats them as fixed and moves none of them.
set changed_names [lmap net $changed {$net getName}]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_names} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held as special wiring"

# keep-out beside the APB output paths
# The rerouted wires must not take the track next to an output path net again, so each
# of its wire shapes is blocked one track wider on either side on its own layer.
set channel [open $::env(ECO_KEEP_OUT_NETS)]
set keep_out 0
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set net [$block findNet [string trim $line]]
  if {$net eq "NULL"} {
    error "eco: no net $line"
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]
      } else {
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]
      }
      incr keep_out
    }
  }
}
close $channel
puts "eco: $keep_out keep-out shapes"

# keep-out at the spacing faults of an earlier round
# Held wires are special shapes here, so the router does not see their line ends, and a
# fault that the check of the spliced layout finds at one is blocked for the next round.
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set channel [open $::env(ECO_AVOID)]
  set avoided 0
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]] || ![string is integer -strict [lindex $line 2]]
        || ![string is integer -strict [lindex $line 3]] || ![string is integer -strict [lindex $line 4]]} {
      error "$::env(ECO_AVOID) line $number is not a layer and four coordinates: $line"
    }
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "$::env(ECO_AVOID) line $number names no layer of the technology: $line"
    }
    set margin [expr {2 * [$layer getPitch]}]
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    incr avoided
  }
  close $channel
  puts "eco: $avoided faults of the earlier round kept out"
}

# route the changed nets
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $results/reports/6_rev_drc.rpt -verbose 1
write_def $results/6_rev_2_scratch.def
