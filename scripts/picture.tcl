# Run it under openroad -gui, because the display controls, highlights and rulers
# are ignored in batch mode.
source $::env(PLATFORM_DIR)/platform.tcl

set def_file $::env(PNR_DIR)/2_place.def
set png_file $::env(PNR_DIR)/place.png
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
if {[info exists ::env(PICTURE_PNG)]} {
  set png_file $::env(PICTURE_PNG)
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $def_file

# no wires, pins or power grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# M4 is kept for the SRAM obstructions, which lighten the SRAMs' highlight.
gui::set_display_controls "Layers/M4" visible true

# cell density
# The map is drawn opaque because overlapping translucent bins draw a mesh at this
# scale. Bins at 99% and above are left out, so the SRAMs show through.
set bin 2.16
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement Alpha 255
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement DisplayMax 99
gui::set_heatmap Placement ShowMax 0
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

# srams and the widest gap between them
set spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 3
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set column_left 0
set column_right 0
set edge 0
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {$left - $edge > $column_right - $column_left} {
    set column_left $edge
    set column_right $left
  }
  set edge [expr {max($edge, $right)}]
}

# centre column ruler in the north macro row
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set ruler_y [expr {$die_bottom + 0.9 * ($die_top - $die_bottom)}]
gui::add_ruler $column_left $ruler_y $column_right $ruler_y "" "" 1

# release 1.1 cells
# A cell is a pixel or two wide at this scale, so each one marked also gets a label
# drawn as a dot, with a larger dark dot under it to stand out on any density.
if {[info exists ::env(PICTURE_MARK_ECO)] && $::env(PICTURE_MARK_ECO)} {
  set group {new 1 spare 4}
  set colour {new white spare magenta}
  set counts {new 0 spare 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match u_apb.u_register_file.u_revision.* $name]} {
      set kind new
    } elseif {[string match spare_* $name]} {
      set kind spare
    } else {
      set inputs 0
      set tied 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
          set net [$iterm getNet]
          if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            incr tied
          }
        }
      }
      if {$inputs == 0 || $tied < $inputs} {
        continue
      }
      set kind spare
    }
    gui::highlight_inst $name [dict get $group $kind]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color black -size 9 "\u25cf"
    add_label -position [list $x $y] -color [dict get $colour $kind] -size 6 "\u25cf"
    dict incr counts $kind
  }
  puts "picture: [dict get $counts new] new cells and [dict get $counts spare] spare cells marked"

  # key under the density legend
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set key_x [expr {$die_right + 8 * $bin}]
  set key_y [expr {$die_bottom + 0.2 * ($die_top - $die_bottom)}]
  add_label -position [list $key_x $key_y] -anchor "left center" -color white -size 9 "\u25cf new"
  add_label -position [list $key_x [expr {$key_y - 7 * $bin}]] -anchor "left center" -color magenta -size 9 "\u25cf spare"
  if {[dict get $counts new] == 0 || [dict get $counts spare] == 0} {
    error "no release 1.1 cells found in $def_file"
  }
}

# release 1.2 rerouted nets
# A wire is thinner than a pixel here, so the nets get dots along their segments.
if {[info exists ::env(PICTURE_MARK_NETS)]} {
  set channel [open $::env(PICTURE_MARK_NETS)]
  set names [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
  close $channel
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set dots 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "no routed net $name in $def_file"
    }
    gui::highlight_net $name 5
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]] < 2.0} {
          continue
        }
        set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        add_label -position [list $x $y] -color black -size 8 "\u25cf"
        add_label -position [list $x $y] -color cyan -size 5 "\u25cf"
        incr dots
      }
    }
  }
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  add_label -position [list [expr {$die_right + 8 * $bin}] [expr {$die_bottom + 0.2 * ($die_top - $die_bottom)}]] \
    -anchor "left center" -color cyan -size 9 "\u25cf rerouted"
  puts "picture: [llength $names] rerouted nets marked with $dots dots"
}

# release 2.0 sram clock gates and spare groups
if {[info exists ::env(PICTURE_MARK_CELLS)]} {
  set colour {gate yellow spare magenta}
  set counts {gate 0 spare 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set kind ""
    foreach pattern $::env(PICTURE_MARK_CELLS) {
      if {[string match $pattern $name]} {
        set kind gate
      }
    }
    if {$kind eq "" && [string match spare_*_tie $name]} {
      set kind spare
    }
    if {$kind eq ""} {
      continue
    }
    gui::highlight_inst $name [expr {$kind eq "gate" ? 1 : 4}]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color black -size 9 "\u25cf"
    add_label -position [list $x $y] -color [dict get $colour $kind] -size 6 "\u25cf"
    dict incr counts $kind
  }
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set key_x [expr {$die_right + 8 * $bin}]
  set key_y [expr {$die_bottom + 0.2 * ($die_top - $die_bottom)}]
  add_label -position [list $key_x $key_y] -anchor "left center" -color yellow -size 9 "\u25cf gate"
  add_label -position [list $key_x [expr {$key_y - 7 * $bin}]] -anchor "left center" -color magenta -size 9 "\u25cf spare"
  puts "picture: [dict get $counts gate] sram clock gates and [dict get $counts spare] spare groups marked"
  if {[dict get $counts gate] == 0 || [dict get $counts spare] == 0} {
    error "no sram clock gates or spare groups found in $def_file"
  }
}

# release 3.0 SLVT cells
# Each SLVT cell is highlighted in one colour over the density map, and the tx port
# registers at their pins in another.
if {[info exists ::env(PICTURE_MARK_SLVT)] && $::env(PICTURE_MARK_SLVT)} {
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  set counts {slvt 0 cells 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
      gui::highlight_inst [$inst getName] 0
      dict incr counts slvt
    }
  }
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set key_x [expr {$die_right + 8 * $bin}]
  set key_y [expr {$die_bottom + 0.5 * ($die_top - $die_bottom)}]
  add_label -position [list $key_x $key_y] -anchor "left center" -color green -size 9 "SLVT"
  puts [format "picture: %d SLVT cells of %d marked" [dict get $counts slvt] [dict get $counts cells]]
  if {[dict get $counts slvt] == 0} {
    error "no SLVT cells found in $def_file"
  }
}

# Four pixels a bin keep the bins whole. The picture is 1000 pixels wide, so it runs
# past the east edge and the legend stays off the macros.
set resolution [expr {$bin / 4}]
set area_right [expr {$die_left + 1000 * $resolution}]
save_image -resolution $resolution -area [list $die_left $die_bottom $area_right $die_top] $png_file
if {![file exists $png_file] || [file size $png_file] == 0} {
  error "no picture written to $png_file"
}
