source [file dirname [info script]]/settings.tcl

# The fast view written with both corners loaded, for comparison only. The committed views
# are written one corner a session by flow/views.tcl.
set views $results/views
set out $results/views_together
file mkdir $out

read_corners
read_db $results/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_ROLE fast
# the same constraints as the views, without the input driving cell (written by flow/views.tcl)
read_sdc $views/sdc/[file tail $::env(SDC_FILE)]
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$results/6_final.spef"}]

write_timing_model -scene fast -library_name nts_fast -cell_name nts $out/nts_fast.lib
