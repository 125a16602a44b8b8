source $::env(PLATFORM_DIR)/platform.tcl

foreach lib $FAST_LIB_FILES {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set failures {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# port hold margin at the fast corner
# The chip's clock branch to a neighbour's register is balanced to the mean arrival
# here, and 5% variation on it is not in the block's own timing. Every port path of a
# clock therefore keeps 5% of that clock's mean register arrival as hold slack.
report_worst_slack -min > /dev/null
set port_groups {
  clk {cluster*_rx_* link*_rx_* step_sync} {cluster*_tx_* link*_tx_*}
  pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
}
foreach {clock inputs outputs} $port_groups {
  set sinks 0
  set total 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    incr sinks
    set total [expr {$total + $arrival}]
  }
  if {$sinks == 0} {
    fail "no clock arrival at any $clock register"
    continue
  }
  set mean [expr {$total / $sinks}]
  set margin [expr {0.05 * $mean}]
  set paths [concat \
    [find_timing_paths -path_delay min -from [get_ports $inputs] -group_path_count 1] \
    [find_timing_paths -path_delay min -to [get_ports $outputs] -group_path_count 1]]
  if {[llength $paths] == 0} {
    fail "no $clock port path timed for hold"
    continue
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "%s port hold: worst %.1f ps at %s, mean arrival %.1f ps, margin %.1f ps (5%% of the mean)" \
    $clock $worst $worst_end $mean $margin]
  if {$worst < $margin} {
    fail [format "%s port hold slack %.1f ps below 5%% of the mean arrival (%.1f ps)" $clock $worst $margin]
  }
}

if {[llength $failures]} {
  puts "CHECK-PORT-HOLD FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK-PORT-HOLD PASS: port hold keeps 5% of the mean arrival at the fast corner"
