set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# scan capture mode
# the tester holds scan_en low and test_mode high for the capture pulses, so every flip-flop takes its functional input,
# the clock gates follow their functional enables (their test enable is scan_en) and the reset synchronizers are
# bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] nts_common.sdc]

# clock domain crossings
# the crossing bounds and their false hold checks from the common constraints stay, so the crossings are not timed for
# hold here either. A capture that pulses both clocks must therefore mask what the synchronizer first stages and the
# held request and response registers take from the other domain.

# resets
# with the synchronizers bypassed, rst_n and presetn reach the reset pipeline and the APB reset register through the
# bypass in the same cycle, so they keep the scan ports' budget as in shift mode.
set_input_delay {*}$clk_arrival -max $clk_scan_budget [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max $pclk_scan_budget [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0 [get_ports presetn]
