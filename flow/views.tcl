source [file dirname [info script]]/settings.tcl

# Each corner is written in a session of its own, because with several corners loaded
# every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views/sdc

# The views are timed without the input driving cell, which would otherwise be counted
# into every arc, the clock port's included.
set source_dir [file dirname $::env(SDC_FILE)]
foreach name [glob -directory $source_dir *.sdc] {
  set channel [open $name]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $views/sdc/[file tail $name] w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $channel
}

if {$corner eq "slow"} {
  set libraries $SLOW_LIB_FILES
} else {
  set libraries $FAST_LIB_FILES
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $::env(SDC_FILE)]
read_spef $results/6_final.spef

write_timing_model -library_name nts_$corner -cell_name nts $views/nts_$corner.lib

# abstract and constraints once, with the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nts.lef
  write_sdc $views/nts.sdc
}
