# test_mode held at its loads
# the timer drops a clock gate's unconditional CLK to GCLK arc whenever another CLK to GCLK arc has a true when
# condition, and the only one that SE at 1 makes true is a fall arc, so a gate with SE held at 1 passes no rising
# edge. The constant is therefore moved from the port to the loads of its buffer tree, and the gates' test enables
# are left unknown, where the timer keeps the full arc. Every clock gate must pass a rising edge afterwards.
proc test_mode_loads {net inverted} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUFx* $master] || [string match INVx* $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set inverter [string match INVx* $master]
      lappend loads {*}[test_mode_loads [get_nets -of_objects $output] [expr {$inverted ^ $inverter}]]
    } else {
      lappend loads [list $pin $inverted]
    }
  }
  return $loads
}

set test_enables 0
unset_case_analysis [get_ports test_mode]
foreach load [test_mode_loads [get_nets test_mode] 0] {
  lassign $load pin inverted
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICGx* $master] && [get_property $pin lib_pin_name] eq "SE"} {
    incr test_enables
  } else {
    set_case_analysis [expr {1 ^ $inverted}] $pin
  }
}
if {$test_enables == 0} {
  error "no clock gate takes test_mode as its test enable"
}

# rising edge at every gate
# a gate that passes only the falling edge still shows the clock on GCLK, so its rising arrival is checked. The
# arrivals are read after a full update, because the timer crashes on an arrival query before its graph is built.
report_worst_slack -max > /dev/null
foreach gate [get_cells -quiet -filter "ref_name =~ ICGx*"] {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set arrival [get_property $output arrival_max_rise]
  if {$arrival in {INF -INF} || ![string is double -strict $arrival]} {
    error "[get_full_name $gate] passes no rising clock edge"
  }
}
puts "capture: test_mode held at its loads, $test_enables clock gate test enables left free"
