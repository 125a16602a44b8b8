# Reads the late and early clock arrival at the port reference registers from the flat
# timing of a signed-off layout, for make read-views.
#
# The port budgets count from the clock arrival at a reference register, and the model is
# compared with the flat figures only after that arrival is taken out. The arrival depends on
# the derates and on the slews of each analysis, so it is read here from one input path of
# each clock, at the corner given, in the func mode: the first point of an input path arrives
# at the reference arrival plus the input delay. The file gives that arrival at the port.
#
# Inputs (environment): PLATFORM_DIR, REFERENCE_CORNER (slow or fast), REFERENCE_ODB and
# REFERENCE_SPEF (the layout and the extraction that the flat figures were timed on),
# REFERENCE_OUT (the file written). Runs in openroad.

source $::env(PLATFORM_DIR)/platform.tcl

set corner $::env(REFERENCE_CORNER)
if {$corner eq "slow"} {
  set libraries $SLOW_LIB_FILES
  set ::env(SIGNOFF_CORNER) SS
} elseif {$corner eq "fast"} {
  set libraries $FAST_LIB_FILES
  set ::env(SIGNOFF_CORNER) FF
} else {
  puts "FLAT-REFERENCE FAIL: unknown corner $corner"
  exit 1
}
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) func

foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(REFERENCE_ODB)
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints nts_func.sdc]
if {[info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne ""} {
  set sdc $::env(REFERENCE_SDC)
}
read_sdc $sdc

# one input port with a budget for each clock
set probes {clk cluster00_rx_word[0] pclk apb_pwdata[0]}
# written whole or not at all
set channel [open $::env(REFERENCE_OUT).part w]
foreach {clock port} $probes {
  set figures {}
  foreach {side kind} {max late min early} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    if {[llength $paths] != 1} {
      puts "FLAT-REFERENCE FAIL: no $side path from $port"
      exit 1
    }
    set first [lindex [get_property [lindex $paths 0] points] 0]
    if {[get_full_name [get_property $first pin]] ne $port} {
      puts "FLAT-REFERENCE FAIL: the $side path from $port starts elsewhere"
      exit 1
    }
    # the arrival at the port is the reference arrival plus the input delay, which
    # make read-views takes out, since it knows the budgets
    lappend figures $kind [format %.1f [get_property $first arrival]]
  }
  puts $channel "port $clock $port $figures"
  puts "port $clock $port $figures"
}
close $channel
file rename -force $::env(REFERENCE_OUT).part $::env(REFERENCE_OUT)
