# the functional period: 714 ps unless a speed grade's constraints set it first
if {![info exists functional_period]} {
    set functional_period 714
}
set clk_period $functional_period
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# functional mode
# scan_en and test_mode are tied low in this mode, so scan muxes, clock-gate test enables and the reset synchronizer
# bypass are held inactive.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] nts_common.sdc]

# asynchronous resets
# rst_n and presetn switch at any time and reach only the first stage of their reset synchronizer while test_mode is
# low, so they are bounded like the crossings and have no hold check. The zero input delay only keeps the ports from
# counting as unconstrained.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n presetn}] -to $first_stages
set_false_path -hold -from [get_ports {rst_n presetn}] -to $first_stages
