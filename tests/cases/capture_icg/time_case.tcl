set here [file dirname [file normalize [info script]]]
source $::env(PLATFORM_DIR)/platform.tcl
set mode $::env(CASE_MODE)
set case_period 1000
if {[info exists ::env(CASE_PERIOD)]} {
  set case_period $::env(CASE_PERIOD)
}

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
if {[info commands read_lef] ne ""} {
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
  }
}
read_verilog [file join $here capture_case.v]
link_design capture_case
read_sdc [file join $here capture_case.sdc]

# mode
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "enable"} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 1 [get_ports enable]
} elseif {$mode eq "free"} {
  unset_case_analysis [get_ports test_mode]
} elseif {$mode ne "capture"} {
  error "unknown mode $mode"
}
if {[info exists ::env(CASE_FIX)] && $::env(CASE_FIX)} {
  source $::env(CAPTURE_TEST_MODE_TCL)
}

# arcs through the gates
report_edges -from u_gate/CLK -to u_gate/GCLK
report_disabled_edges
report_clock_properties
report_clock_min_period

# gated endpoints
foreach endpoint {u_capture/D u_ram/wen_in u_ram/ren_in u_ram_capture/D u_reset_capture/D} {
  foreach side {max min} {
    set paths [find_timing_paths -to [get_pins $endpoint] -path_delay $side]
    if {[llength $paths] == 0} {
      puts [format "endpoint %s %s untimed" $endpoint $side]
    } else {
      set path [lindex $paths 0]
      puts [format "endpoint %s %s slack %.1f from %s" $endpoint $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
report_checks -to u_capture/D -format full_clock_expanded
report_checks -to u_capture/D -path_delay min -format full_clock_expanded
report_checks -to u_ram/wen_in -format full_clock_expanded
report_checks -from u_ram/rclk -format full_clock_expanded
report_checks -unconstrained -to u_capture/D -format full_clock_expanded
report_checks -through u_bypass/B2 -unconstrained

# misses as the capture check lists them
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    puts [format "miss %s %.2f %s %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
