# pins at release 1.2's places
# The block must drop into release 1.2's place on the chip, so every signal pin takes the
# layer and shape that release 1.2's committed abstract gives it.
set reference [file join [file dirname [info script]] .. views revision_1_2 nts.lef]
set channel [open $reference]
set placed 0
set name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set name $pin
    set shape {}
    set supply 0
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {USE (POWER|GROUND)} $line]} {
    set supply 1
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set pin_layer $layer
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $shape eq ""} {
    set shape [list $pin_layer $x0 $y0 $x1 $y1]
  } elseif {$line eq "  END $name"} {
    if {!$supply} {
      if {$shape eq ""} {
        error "$reference: pin $name has no shape"
      }
      if {[$block findBTerm $name] eq "NULL"} {
        error "$reference: pin $name is not a port of the netlist"
      }
      lassign $shape layer x0 y0 x1 y1
      place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
    }
    set name ""
  }
}
close $channel
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "placed $placed pins from $reference, the netlist has $ports signal ports"
}
puts "floorplan: $placed pins at release 1.2's places"
