# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sram macros
# both SRAM views are typical only, and the kit's cells slow by about 1.4 times from typical to slow, so their delays
# and setup checks are derated late by 1.4 at the slow corner and by 10% at the others. Their hold checks are raised
# by 10% as well, because an early derate below 1 would lower the hold requirement.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set sram_late [expr {$corner_role in {typical fast} ? 1.1 : 1.4}]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.9 $sram_cells
set_timing_derate -late -cell_delay $sram_late $sram_cells
set_timing_derate -early -cell_check 1.1 $sram_cells
set_timing_derate -late -cell_check $sram_late $sram_cells

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# cluster ports
set_input_delay {*}$clk_arrival -max 250 [get_ports {cluster*_rx_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {cluster*_rx_*}]
set_output_delay {*}$clk_arrival -max 250 [get_ports {cluster*_tx_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {cluster*_tx_*}]

# link ports
set_input_delay {*}$clk_arrival -max 320 [get_ports {link*_rx_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {link*_rx_*}]
set_output_delay {*}$clk_arrival -max 320 [get_ports {link*_tx_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {link*_tx_*}]

# step sync
set_input_delay {*}$clk_arrival -max 320 [get_ports step_sync]
set_input_delay {*}$clk_arrival -min 0 [get_ports step_sync]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_arrival -max 4000 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 4000 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# scan chains
# chains 0 to 14 shift in clk and chain 15 in pclk. The tester's skew and pad delays take a tenth of the period at
# each end. In functional mode the chains carry no data and keep the same share, so that the ports stay timed with a
# hold check.
set clk_scan_budget [expr {0.1 * $clk_period}]
set pclk_scan_budget [expr {0.1 * $pclk_period}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_arrival -max $clk_scan_budget [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_arrival -max $clk_scan_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_arrival -max $pclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_arrival -max $pclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# clk and pclk are asynchronous. Every path between them is bounded by one functional clk period without clock
# latency, and its hold check is false, so the wire between the domains stays short and no hold buffers are added on
# the way into a synchronizer. The bound is the same in shift mode because the same wires carry the crossings.
if {![info exists functional_period]} {
    set functional_period 714
}
set crossing_bound $functional_period
set first_stages [get_pins {*_sync.meta*/D}]
set clk_data_pins [lmap pin [all_registers -clock clk -data_pins] {get_full_name $pin}]
set pclk_data_pins [lmap pin [all_registers -clock pclk -data_pins] {get_full_name $pin}]
set clk_first_stages {}
set pclk_first_stages {}
foreach pin $first_stages {
    set name [get_full_name $pin]
    if {$name in $clk_data_pins} {
        lappend clk_first_stages $pin
    } elseif {$name in $pclk_data_pins} {
        lappend pclk_first_stages $pin
    } else {
        error "synchronizer stage $name is clocked by neither clk nor pclk"
    }
}
if {![llength $clk_first_stages] || ![llength $pclk_first_stages]} {
    error "no synchronizer first stage found in one of the clock domains"
}

# synchronized handshakes and reset copy
# the request, the acknowledge and the clk reset copy enter the other domain only through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $clk_first_stages
set_false_path -hold -from [get_clocks pclk] -to $clk_first_stages
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $pclk_first_stages
set_false_path -hold -from [get_clocks clk] -to $pclk_first_stages

# held request and response
# the request's address, write flag and data are loaded in pclk before the request rises and are read in clk only
# after the synchronized request. The response is loaded in clk before the acknowledge rises and is read in pclk only
# after the synchronized acknowledge. Both stay stable while they are read, so only the bound applies.
set held_request [get_cells {u_apb.held_*}]
set held_response [get_cells {u_apb.u_register_file.response_*}]
if {![llength $held_request] || ![llength $held_response]} {
    error "held request or response registers not found"
}
set_max_delay -ignore_clock_latency $crossing_bound -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]
