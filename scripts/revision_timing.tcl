source $::env(PLATFORM_DIR)/platform.tcl

# Release 1.1's sign-off layout, timed with the revision bits that release 1.2 sets, in one
# mode and corner. The bits' sink pins take the new values by case analysis, since the
# timer otherwise propagates the tie cells' constants and leaves the new arcs untimed.
proc stop {message} {
  puts "REVISION-TIMING FAIL: $message"
  exit 1
}

set corner $::env(REVISION_CORNER)
set mode $::env(REVISION_MODE)
if {$corner eq "slow"} {
  set libraries $SLOW_LIB_FILES
  set label SS
} elseif {$corner eq "fast"} {
  set libraries $FAST_LIB_FILES
  set label FF
} else {
  stop "unknown corner $corner"
}
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) $label
set ::env(SIGNOFF_MODE) $mode

foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(REVISION_ODB)
set ::clock_tree_built 1
read_sdc $::env(REVISION_SDC)
read_spef $::env(REVISION_SPEF)
set block [ord::get_db_block]

# sinks of the two bits
set gates {}
set sinks {}
foreach {tie pin value} {
  u_apb.u_register_file.u_revision.g_bit\\[0\\].g_high.u_tie H 0
  u_apb.u_register_file.u_revision.g_bit\\[1\\].g_low.u_tie L 1
} {
  set inst [$block findInst $tie]
  if {$inst eq "NULL"} {
    stop "no tie cell $tie"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "$tie/$pin drives no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [$iterm getName] $value]
      lappend gates [[$iterm getInst] getName]
    }
  }
}
if {[llength $sinks] == 0} {
  stop "the revision bits have no sinks"
}

proc through_gates {side} {
  set worst {}
  foreach gate $::gates {
    foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == output"] {
      foreach path [find_timing_paths -path_delay $side -through $pin -group_path_count 1] {
        lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {[llength $worst] == 0} {
    return [list none - -]
  }
  return [lindex [lsort -real -index 0 $worst] 0]
}

proc record {values} {
  set lines {}
  foreach {check side} {setup max hold min} {
    set design [find_timing_paths -path_delay $side -group_path_count 1]
    if {[llength $design] == 0} {
      stop "no $check path timed"
    }
    set design_slack [lindex [lsort -real [lmap path $design {get_property $path slack}]] 0]
    lassign [through_gates $side] slack from to
    if {$slack eq "none"} {
      lappend lines [format "%s %s %s %s design %.1f through-id none" $values $::label $::mode $check $design_slack]
    } else {
      lappend lines [format "%s %s %s %s design %.1f through-id %.1f %s %s" $values $::label $::mode $check $design_slack $slack $from $to]
    }
  }
  return $lines
}

set lines [record release_1.1]
foreach sink $sinks {
  lassign $sink name value
  set_case_analysis $value [get_pins $name]
}
lappend lines {*}[record release_1.2]
report_checks -path_delay max -through [get_pins -of_objects [get_cells $gates] -filter "direction == output"] \
  -format full_clock_expanded -digits 1 > [file rootname $::env(REVISION_OUT)].rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $gates] -filter "direction == output"] \
  -format full_clock_expanded -digits 1 >> [file rootname $::env(REVISION_OUT)].rpt

set channel [open $::env(REVISION_OUT).part w]
puts $channel "# sinks: [join [lmap sink $sinks {join $sink =}] { }]"
foreach line $lines {
  puts $channel $line
  puts $line
}
close $channel
file rename -force $::env(REVISION_OUT).part $::env(REVISION_OUT)
