source [file join $env(PLATFORM_DIR) platform.tcl]
set out $env(SYNTH_DIR)
set depth $env(TSI_DEPTH)

set_thread_count $env(THREADS)

# libraries
# LVT comes first, because the first library sets the units and the default
# flops and buffers, and the macros come last.
# The clock gates are instantiated by nts_clock_gate, so ICG* stays usable here.
set dont_use [lsearch -all -inline -not -exact $DONT_USE_CELLS ICG*]

# the plan gives the flip-flops LVT
lappend dont_use *DFF*_ASAP7_75t_SL
read_liberty -dont_use $dont_use {*}$SLOW_LIB_FILES
read_lef $TECH_LEF {*}$SC_LEF {*}$ADDITIONAL_LEFS
flow_source $SET_RC_TCL

# design
read_rtl -top nts -parameter TSI_DEPTH=$depth {*}[lsort [glob rtl/*.sv]]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages [file join $out stages]

write_netlist [file join $out nts.v]

# reports
report_results > [file join $out results.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_checks -path_count 20 -format end > [file join $out paths.txt]
report_checks > [file join $out worst_path.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_check_types > [file join $out checks.txt]

# summary
foreach kind {logic buffers flops clock_gates macros slvt} {
    set count($kind) 0
}
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    switch -glob -- $master {
        fake* {incr count(macros)}
        ICG* {incr count(clock_gates)}
        DFF* - SDF* {incr count(flops)}
        BUF* - HB* {incr count(buffers)}
        default {incr count(logic)}
    }
    if {[string match *_SL $master]} {
        incr count(slvt)
    }
}
set channel [open [file join $out summary.txt] w]
puts $channel [format "%-22s %s" TSI_DEPTH $depth]
puts $channel [format "%-22s %s" constraints $env(SYNTH_SDC)]
puts $channel [format "%-22s %d" instances $total]
foreach kind {logic buffers flops clock_gates macros} {
    puts $channel [format "%-22s %d" $kind $count($kind)]
}
set results [read [set report [open [file join $out results.txt]]]]
close $report
regexp -line {^area\s+(\S+)} $results -> area
puts $channel [format "%-22s %.1f" area_um2 $area]
puts $channel [format "%-22s %.1f%% (limit 32%%)" slvt_share [expr {100.0 * $count(slvt) / $total}]]
set estimate [read [set report [open [file join $out estimate.txt]]]]
close $report
set slacks [lmap {match slack} [regexp -all -inline {slack (-?[0-9.]+)} $estimate] {set slack}]
puts $channel [format "%-22s %.1f ps" slack_estimate [tcl::mathfunc::min {*}$slacks]]
puts $channel [format "%-22s %.1f ps" slack_ideal_clock [worst_slack -max]]
close $channel
