source [file dirname [info script]]/settings.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# Fixed at RTL freeze (TSI_DEPTH 18; specification, section RTL freeze). The rule that
# fixed it: a 4:1 core whose sides are multiples of 2.16 um, which
# is eight rows and 45 M4 tracks, so that macros flush with either long edge keep their
# pins on the M4 tracks; the smallest such core at or under 56% starting utilization of
# the synthesized design with every flop counted as its scan twin (54.6%). The next
# smaller step, 466.56 by 116.64 um at 56.7%, had 13 times the global-route congestion
# and left 51 router violations in the channel west of the centre column.
set core_width 475.20
set core_height 118.80
set margin 2.16
set rule_height [expr {ceil(sqrt(($cell_area + $macro_area) / 0.56 / 4.0) / 2.16 - 1e-9) * 2.16}]
if {abs($rule_height - $core_height) > 1e-6} {
  puts [format "floorplan: note: the freeze rule would give a core %.2f um high today; the frozen outline stays" $rule_height]
}
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
source $MAKE_TRACKS

# macros by master and port
set slot_master fakeram_256x64
set queue_master fakeregfile_128x64
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $slot_master $queue_master]} {
    continue
  }
  if {![regexp {([0-9]+)[^0-9]*u_(slot|voq)_ram\W+u_macro$} [$inst getName] -> port kind]} {
    error "macro [$inst getName] names no port"
  }
  set port [scan $port %d]
  if {($kind eq "slot") != ($master eq $slot_master) || [info exists macro($port,$kind)]} {
    error "macro [$inst getName] does not fit port $port"
  }
  set macro($port,$kind) $inst
}
if {[array size macro] != 32} {
  error "found [array size macro] of the 32 macros"
}

# Each port owns a sixth of its long edge. The link ports share the end segments with
# clusters 0, 5, 6 and 11, and the centre column is cut out of segments 2 and 3.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set column_width 80.0
set segment [expr {$core_width / 6.0}]
set centre [expr {$core_llx + $core_width / 2.0}]
set column_lo [expr {$centre - $column_width / 2.0}]
set column_hi [expr {$centre + $column_width / 2.0}]

# M7 straps of both nets as the power grid places them, 0.544 um wide
set strap_pitch 3.2
set strap_first [expr {$core_llx + 0.6}]
set strap_reach [expr {0.544 / 2.0 + 0.2}]
set strap_shift [expr {round($strap_pitch / 2.0 / $site_width) * $site_width}]

# M5 tracks, as the track step made them
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_track_first [expr {[lindex $m5_tracks 0] / double($dbu)}]
set m5_track_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
set m5_track_clearance 0.016

for {set port 0} {$port < 16} {incr port} {
  if {$port < 12} {
    set north [expr {$port < 6}]
    set k [expr {$port % 6}]
    set lo [expr {$core_llx + $k * $segment}]
    set hi [expr {$lo + $segment}]
    if {$k == 0} {
      set lo [expr {$lo + $segment / 2.0}]
    } elseif {$k == 5} {
      set hi [expr {$hi - $segment / 2.0}]
    } elseif {$k == 2} {
      set hi $column_lo
    } elseif {$k == 3} {
      set lo $column_hi
    }
  } else {
    set north [expr {$port == 12 || $port == 14}]
    if {$port < 14} {
      set lo $core_llx
      set hi [expr {$core_llx + $segment / 2.0}]
    } else {
      set lo [expr {$core_urx - $segment / 2.0}]
      set hi $core_urx
    }
  }
  set lo [expr {$core_llx + ceil(($lo - $core_llx) / $site_width - 1e-6) * $site_width}]
  set hi [expr {$core_llx + floor(($hi - $core_llx) / $site_width + 1e-6) * $site_width}]

  # pins face the channel between the two macros, the slot table on the outer side
  set slot $macro($port,slot)
  set queue $macro($port,voq)
  set slot_width [expr {[[$slot getMaster] getWidth] / double($dbu)}]
  set queue_width [expr {[[$queue getMaster] getWidth] / double($dbu)}]
  if {$hi <= $centre} {
    set queue_x [expr {$hi - $queue_width}]
    set pin_edge $queue_x
    set inward -1
  } else {
    set queue_x $lo
    set pin_edge [expr {$lo + $queue_width}]
    set inward 1
  }

  # The queue SRAM leaves M4 free in a thin strip along its pin edge. Where an M7 strap
  # runs over that edge, the router puts signal wire into the strip and shorts the
  # SRAM's supply pins, so such a macro moves half a strap pitch into its channel.
  set strap_phase [expr {fmod($pin_edge - $strap_first, $strap_pitch)}]
  if {min($strap_phase, $strap_pitch - $strap_phase) < $strap_reach} {
    set queue_x [expr {$queue_x + $inward * $strap_shift}]
  }
  # The router reaches the M4 pins from M5 as well. An M5 track just inside the pin
  # edge puts its V4 against the ends of the SRAM's M4 supply pins, 48 nm inside the
  # edge: at a depth of 18 one such track, 2 nm inside, left 511 spacing violations on
  # two SRAMs. The macro moves into its channel until the nearest M5 track inside the
  # edge is at least 16 nm in.
  set pin_edge [expr {$inward < 0 ? $queue_x : $queue_x + $queue_width}]
  set offset [expr {-$inward * ($m5_track_first - $pin_edge)}]
  set inside [expr {$offset - $m5_track_pitch * floor($offset / $m5_track_pitch)}]
  if {$inside < $m5_track_clearance} {
    set queue_x [expr {$queue_x + $inward * (round(($m5_track_clearance - $inside) * $dbu) + 1) / double($dbu)}]
  }
  if {$hi <= $centre} {
    set placement [list $slot $lo MY $queue $queue_x R0]
  } else {
    set placement [list $queue $queue_x MY $slot [expr {$hi - $slot_width}] R0]
  }
  foreach {inst x orient} $placement {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$north ? $core_ury - $height : $core_lly}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# taps
# The tap cell also serves as the endcap, so the short row pieces in the macro channels
# (down to 9 um) still have a tap at each end.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
set die_ury [expr {$core_ury + $margin}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_ury] -force_to_die_boundary
for {set port 0} {$port < 12} {incr port} {
  set k [expr {$port % 6}]
  set lo [expr {$core_llx + $k * $segment}]
  set hi [expr {$lo + $segment}]
  set edge [expr {$port < 6 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [get_ports [format cluster%02d_* $port]] -region $edge:$lo-$hi
}

# Short edges have pins only between the macro rows.
set band_lo [expr {$core_lly + [[$macro(13,slot) getMaster] getHeight] / double($dbu) + 1.0}]
set band_hi [expr {$core_ury - [[$macro(12,slot) getMaster] getHeight] / double($dbu) - 1.0}]
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    lappend west_scan scan_in\[$chain\] scan_out\[$chain\]
  } else {
    lappend east_scan scan_in\[$chain\] scan_out\[$chain\]
  }
}
set west [list \
  [get_ports link12_*] \
  [get_ports {apb_* pclk presetn}] \
  [get_ports [concat {rst_n step_sync scan_en test_mode} $west_scan]] \
  [get_ports link13_*]]
set east [list \
  [get_ports link14_*] \
  [get_ports $east_scan] \
  [get_ports link15_*]]
foreach edge {left right} groups [list $west $east] {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set top $band_hi
  foreach group $groups {
    set bottom [expr {$top - ($band_hi - $band_lo) * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region $edge:$bottom-$top
    set top $bottom
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# the variant's own pin places
if {$flow_variant ne ""} {
  source [file dirname [info script]]/${flow_variant}_floorplan.tcl
}

save_stage 1_1_floorplan
