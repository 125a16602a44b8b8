source [file dirname [info script]]/settings.tcl

read_db $results/1_2_scan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M5 and M7 carry the current from the north and south edges to the middle of the core,
# so they take nearly all of their 25% of tracks. M6 only ties them together and keeps
# most of its tracks for the crossbar. M5 straps stay narrow and close because the rails
# alone are too thin to feed a row end more than about 3 um from a strap.
set straps {
  M5 0.504 5.760 1.000
  M6 0.544 12.960 1.000
  M7 0.544 6.400 0.600
}
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $straps {
  set spacing [expr {$pitch / 2.0 - $width}]
  if {$layer eq "M7"} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $offset -extend_to_boundary
  } else {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the cut spacing of the kit's deck, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros, supply pins on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} -orient {R0 MY} \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# stripe share of the tracks
# A track counts as taken when a minimum-width wire on it would break the wide-metal
# spacing (0.072 um) to a strap of either net.
set wide_spacing 0.072
set core [$block getCoreArea]
foreach layer {M4 M5 M6 M7} {
  set routing_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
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
  set reach [expr {round(($wide_spacing * $dbu) + [$routing_layer getWidth] / 2.0)}]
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
  set share [expr {100.0 * $taken / $total}]
  puts [format "stripe share: %s %d of %d tracks, %.1f%%" $layer $taken $total $share]
  if {$share > 25.0} {
    error "power stripes take more than 25% of the $layer tracks"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1_3_pdn
