source $::env(PLATFORM_DIR)/platform.tcl

proc stop {message} {
  puts "CAPTURE FAIL: $message"
  exit 1
}

set corner $::env(CAPTURE_CORNER)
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
set ::env(SIGNOFF_MODE) capture

# layout and extraction as sign-off reads them
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CAPTURE_ODB)
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
if {[catch {source [file join [file dirname [info script]] capture_test_mode.tcl]} message]} {
  stop $message
}
read_spef $::env(CAPTURE_SPEF)

foreach clock {clk pclk} {
  set found [get_clocks -quiet $clock]
  if {[llength $found] != 1 || [get_property $found period] != 10000.0} {
    stop "$clock is not a 10 ns clock in $::env(CAPTURE_SDC)"
  }
}
report_worst_slack -max > /dev/null
foreach {clock words} [list clk $clk_arrival pclk $pclk_arrival] {
  if {"-reference_pin" ni $words} {
    stop "$clock has no reference register"
  }
}

# worst paths
set report [file rootname $::env(CAPTURE_OUT)].rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report

# worst endpoint of each path group and every miss
set lines {}
set misses {}
foreach {check side} {setup max hold min} {
  set ranked {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    lappend ranked [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $ranked] == 0} {
    stop "no $check path timed"
  }
  set ranked [lsort -real -index 0 $ranked]
  set worst($check) [lindex $ranked 0 0]
  foreach entry $ranked {
    lappend lines [format "worst %s %s %.1f %s %s" $label $check {*}$entry]
  }
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    lappend misses [list $slack [format "miss %s %s %.2f %s %s" $label $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
  }
}
foreach miss [lsort -real -index 0 $misses] {
  lappend lines [lindex $miss 1]
}
lappend lines [format "CAPTURE %s: setup %.1f ps, hold %.1f ps, %d endpoints below 0" \
  $label $worst(setup) $worst(hold) [llength $misses]]

# written whole or not at all
set channel [open $::env(CAPTURE_OUT).part w]
foreach line $lines {
  puts $channel $line
  puts $line
}
close $channel
file rename -force $::env(CAPTURE_OUT).part $::env(CAPTURE_OUT)
