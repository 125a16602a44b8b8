if {![info exists case_period]} {
  set case_period 1000
}
create_clock -name clk -period $case_period [get_ports clk]
set_propagated_clock [get_clocks clk]

set_input_delay 100 -clock clk [get_ports {data_in enable}]
set_output_delay 100 -clock clk [all_outputs]

# capture
set_case_analysis 1 [get_ports test_mode]
