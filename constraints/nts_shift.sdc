set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# scan shift mode
# the tester holds scan_en and test_mode high while it shifts, so every flip-flop takes its scan input, clock gates
# pass the clock and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] nts_common.sdc]

# resets
# with the synchronizers bypassed the tester drives rst_n and presetn in step with the shift clocks, so they get the
# scan ports' budget.
set_input_delay {*}$clk_arrival -max $clk_scan_budget [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max $pclk_scan_budget [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0 [get_ports presetn]
