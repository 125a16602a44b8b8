# sram clock gates off the tree
# The gates that feed the SRAM clock pins come off clk during the tree build, as the SRAM
# pins do in release 1.0, and each is then joined to the net that feeds the nearest
# ungated leaf buffer. The gate takes the place of release 1.0's SRAM clock buffer, so
# each macro is clocked with the registers around it.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $sram_clock_pins $master] {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sram_gates [$iterm getInst]
      }
    }
  }
}
if {[llength $sram_gates] != 48} {
  error "found [llength $sram_gates] of 48 sram clock gates"
}
# Each SRAM clock pin is 25 fF, which the x2 gate of the RTL drives with a slew of about
# 160 ps at the slow corner. The x5 gate keeps the x2 gate's clock input load and drives it
# with about a third of that slew.
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach gate $sram_gates {
  $gate swapMaster $sram_gate_master
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] ne $clock_net} {
    error "[$gate getName]/CLK is not on clk"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}

proc hang_sram_gates {leaf_buffers} {
  foreach gate $::sram_gates {
    lassign [$gate getLocation] x y
    set nearest NULL
    dict for {leaf location} $leaf_buffers {
      lassign $location leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  }
  puts "cts: [llength $::sram_gates] sram clock gates joined to the nets of their nearest ungated leaf buffers"
  return [llength $::sram_gates]
}
