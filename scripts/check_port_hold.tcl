source $::env(PLATFORM_DIR)/platform.tcl

foreach lib $FAST_LIB_FILES {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set failures {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# extraction
# The SPEF is read ahead of the SDC, as sign-off reads it, so that the reference registers
# are chosen on the extracted clock tree, and again after it, because the SDC's loads do
# not reach nets whose reduced model was built meanwhile. The flow's extraction reads the
# port wires lighter than sign-off's, so with it the gap measured on release 1.0 is printed.
set gap [dict create]
if {[info exists ::env(CHECK_EXTRACTION_GAP)]} {
  set gap $::env(CHECK_EXTRACTION_GAP)
}
puts "extraction: $::env(CHECK_EXTRACTION)"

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

  # Each search is read before the next one, because openroad frees the paths of a search
  # when another starts and crashes on their properties.
  set worst ""
  foreach {option ports} [list -from [get_ports $inputs] -to [get_ports $outputs]] {
    foreach path [find_timing_paths -path_delay min $option $ports -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path endpoint]]
      }
    }
  }
  if {$worst eq ""} {
    fail "no $clock port path timed for hold"
    continue
  }
  set note ""
  if {[dict exists $gap $clock]} {
    set note [format ", %.1f ps above sign-off's extraction on release 1.0" [dict get $gap $clock]]
  }
  puts [format "%s port hold: worst %.1f ps at %s%s, mean arrival %.1f ps, margin %.1f ps (5%% of the mean)" \
    $clock $worst $worst_end $note $mean $margin]
  if {$worst < $margin} {
    fail [format "%s port hold slack %.1f ps below 5%% of the mean arrival (%.1f ps)" $clock $worst $margin]
  }
}

if {[llength $failures]} {
  puts "CHECK-PORT-HOLD FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK-PORT-HOLD PASS: port hold keeps 5% of the mean arrival at the fast corner"
