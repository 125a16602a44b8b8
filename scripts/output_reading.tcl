source $::env(PLATFORM_DIR)/platform.tcl

proc stop {message} {
  puts "OUTPUT-READING FAIL: $message"
  exit 1
}

set corner $::env(READING_CORNER)
if {$corner eq "slow"} {
  set libraries $SLOW_LIB_FILES
  set label SS
  set checks {setup max hold min}
} elseif {$corner eq "fast"} {
  set libraries $FAST_LIB_FILES
  set label FF
  set checks {hold min}
} else {
  stop "unknown corner $corner"
}
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) $label
set ::env(SIGNOFF_MODE) func

# layout and extraction as sign-off reads them
# The SPEF is read ahead of the SDC, so that the reference register is chosen on the
# extracted clock tree, and again after it, because the SDC's loads do not reach nets whose
# reduced model was built while the reference was chosen.
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(READING_ODB)
read_spef $::env(READING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(READING_SPEF)
report_worst_slack -max > /dev/null

# reference arrivals
# The timer takes the reference register's late arrival for an output's setup and its
# early one for its hold. The opposite reading moves every slack of a clock by the
# difference, because all output ports of a clock share one reference register.
set lines {}
foreach {clock words} [list clk $clk_arrival pclk $pclk_arrival] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    stop "$clock has no reference register"
  }
  set pin [lindex $words $at+1]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    stop "no arrival at the $clock reference [get_full_name $pin]"
  }
  set spread($clock) [expr {$late - $early}]
  lappend lines [format "reference %s %s %s %.1f %.1f" $label $clock [get_full_name $pin] $late $early]
}

# port groups
set groups {}
for {set port 0} {$port < 12} {incr port} {
  lappend groups [format cluster%02d $port] [format cluster%02d_tx_* $port]
}
for {set port 12} {$port < 16} {incr port} {
  lappend groups link$port link${port}_tx_*
}
lappend groups apb {apb_prdata* apb_pready apb_pslverr}

foreach {group pattern} $groups {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    stop "no ports $pattern"
  }
  foreach {check side} $checks {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -to $ports -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
        set clock [get_name [get_property $path endpoint_clock]]
      }
    }
    if {$worst eq "" || ![info exists spread($clock)]} {
      stop "no $check path to $pattern at $label"
    }
    set opposite [expr {$worst - $spread($clock)}]
    lappend lines [format "slack %s %s %s %s %.1f %.1f %s" $label $group $clock $check $worst $opposite $end]
  }
}

# written whole or not at all
set channel [open $::env(READING_OUT).part w]
foreach line $lines {
  puts $channel $line
  puts $line
}
close $channel
file rename -force $::env(READING_OUT).part $::env(READING_OUT)
